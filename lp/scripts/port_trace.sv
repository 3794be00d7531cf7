module rsu_port_trace (
  input logic         clk,
  input logic         s_tile_tready,
  input logic         s_mv_tready,
  input logic         m_pix_tvalid,
  input logic [63:0]  m_pix_tdata,
  input logic         m_pix_tlast,
  input logic [271:0] pass_out,
  input logic         s_axil_awready,
  input logic         s_axil_wready,
  input logic         s_axil_bvalid,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arready,
  input logic         s_axil_rvalid,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic [15:0]  scan_out
);

  // one line of every output of the block on each clk edge, to compare two trees
  integer file;
  string  path;
  longint edges;

  initial begin
    edges = 0;
    file = 0;
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (file != 0) begin
      $fwrite(file, "%0d %b%b%b%b %h %h %b%b%b%h %b%b%h%h %h\n", edges,
        s_tile_tready, s_mv_tready, m_pix_tvalid, m_pix_tlast, m_pix_tdata, pass_out,
        s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
        s_axil_arready, s_axil_rvalid, s_axil_rdata, s_axil_rresp, scan_out);
    end
  end

endmodule
