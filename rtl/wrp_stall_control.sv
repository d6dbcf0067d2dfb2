// Pipeline advance from the registered stall flags
module wrp_stall_control (
  input  logic miss_flag,
  input  logic conflict_flag,
  input  logic output_flag_l,
  input  logic output_flag_r,
  output logic advance
);

  assign advance = !(miss_flag | conflict_flag | output_flag_l | output_flag_r);

endmodule
