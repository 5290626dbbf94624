model/ha_reference.sv
tb/ahb_master.sv
tb/tap_driver.sv
tb/kaersutite_ha_tb.sv
-y rtl
-y sim/models
-v sim/models/asap7_cells.v
+libext+.v
