tb/tap_driver.sv
tb/kaersutite_ha_stagger_tb.sv
