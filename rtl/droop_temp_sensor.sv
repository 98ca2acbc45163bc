// Ports of the droop and temperature sensor macro, which has no RTL.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module droop_temp_sensor (
  input  logic        ring_clk,
  input  logic [7:0]  cfg,
  output logic [11:0] code,
  output logic        droop_alarm
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
