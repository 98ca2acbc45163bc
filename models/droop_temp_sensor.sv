// Simulation model of the droop and temperature sensor macro, driven by the testbench through sensor_stim_pkg.
module droop_temp_sensor (
  input  logic        ring_clk,
  input  logic [7:0]  cfg,
  output logic [11:0] code,
  output logic        droop_alarm
);

  always_ff @(posedge ring_clk) begin
    code <= sensor_stim_pkg::code;
  end

  assign droop_alarm = sensor_stim_pkg::droop_alarm;

  // The testbench checks the configuration pins against the SENSOR_CFG register.
  always_comb begin
    sensor_stim_pkg::cfg_seen = cfg;
  end

endmodule
