// deliberate fault for the port-path self-test: the ready follows the valid in one gate
module bad_port_path (
  input  wire clk,
  input  wire s_valid,
  output wire s_ready
);
  BUFx2_ASAP7_75t_R u_through (.A(s_valid), .Y(s_ready));
endmodule
