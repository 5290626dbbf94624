library (fakeram_broken) {
  time_unit : "1ns";
  leakage_power_unit : "1uW";
  nom_temperature : 25.000;
  nom_voltage : 0.7;
  cell (fakeram_broken) {
    area : 1024.0;
    cell_leakage_power : 128.900;
    pin (clk) {
      direction : input;
