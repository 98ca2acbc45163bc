// Values that the testbench gives the sensor model, and what the model sees on its pins.
package sensor_stim_pkg;

  logic       droop_alarm = 1'b0;
  logic [11:0] code = 12'h000;
  logic [7:0] cfg_seen;

endpackage
