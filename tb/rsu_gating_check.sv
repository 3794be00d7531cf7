// Probes of the gating runs. Each one keeps a bit per clk cycle and writes
// it as one record line when the run ends, to the file that
// +gating_record=PATH names. Bit n of a record belongs to the n-th rising
// edge of clk, and each bit is taken at the falling edge after it, so that
// the gated clocks and the registers have settled. The path of a record is
// that of the probe, which the judge takes back to the instance it is bound
// into.

package rsu_gating_pkg;

  function automatic int open_record();
    string path;
    int fd;
    if (!$value$plusargs("gating_record=%s", path)) begin
      $fatal(1, "gating: no +gating_record=PATH given");
    end
    fd = $fopen(path, "a");
    if (fd == 0) begin
      $fatal(1, "gating: cannot open %s", path);
    end
    return fd;
  endfunction

  // one hex digit for four cycles, the first cycle in its lowest bit
  function automatic void write_bits(input int fd, input string kind, input string path, ref bit bits [$]);
    bit [3:0] digit;
    $fwrite(fd, "%s %s %0d ", kind, path, bits.size());
    for (int i = 0; i < bits.size(); i += 4) begin
      digit = '0;
      for (int k = 0; k < 4 && i + k < bits.size(); k++) begin
        digit[k] = bits[i+k];
      end
      $fwrite(fd, "%h", digit);
    end
    $fwrite(fd, "\n");
  endfunction

endpackage

// a clock gate: open on a cycle when its output rose
module rsu_gating_gate (
  input logic clk,
  input logic gclk
);

  int rises;
  int rises_seen;
  bit open [$];
  int fd;

  always @(gclk) begin
    if (gclk === 1'b1) begin
      rises++;
    end
  end

  always @(negedge clk) begin
    open.push_back(rises != rises_seen);
    rises_seen = rises;
  end

  final begin
    fd = rsu_gating_pkg::open_record();
    rsu_gating_pkg::write_bits(fd, "open", $sformatf("%m"), open);
    $fclose(fd);
  end

endmodule

// an SRAM macro: its chip enable as sampled on each edge, and whether its
// clock pin rose
module rsu_gating_sram (
  input logic clk,
  input logic ram_clk,
  input logic ce_in
);

  int rises;
  int rises_seen;
  bit ce_sampled;
  bit ce [$];
  bit open [$];
  int fd;

  // An unknown enable is not counted, because before the first reset the
  // enable and the gate are both unknown. The X check covers unknowns.
  always @(posedge clk) begin
    ce_sampled = ce_in === 1'b1;
  end

  always @(ram_clk) begin
    if (ram_clk === 1'b1) begin
      rises++;
    end
  end

  always @(negedge clk) begin
    ce.push_back(ce_sampled);
    open.push_back(rises != rises_seen);
    rises_seen = rises;
  end

  final begin
    fd = rsu_gating_pkg::open_record();
    rsu_gating_pkg::write_bits(fd, "ce", $sformatf("%m"), ce);
    rsu_gating_pkg::write_bits(fd, "pin", $sformatf("%m"), open);
    $fclose(fd);
  end

endmodule

// the outputs of the block, folded into one sum over the run
module rsu_gating_ports #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] outputs
);

  localparam int WORDS = (WIDTH + 31) / 32;

  longint unsigned sum;
  int cycles;
  int fd;
  logic [32*WORDS-1:0] padded;
  bit [31:0] word;

  // unknown bits enter the sum as a flag of their word
  always @(negedge clk) begin
    padded = (32*WORDS)'(outputs);
    for (int i = 0; i < WORDS; i++) begin
      word = padded[32*i +: 32];
      sum = (sum ^ {31'd0, $isunknown(padded[32*i +: 32]), word}) * 64'h100000001b3;
    end
    cycles++;
  end

  final begin
    fd = rsu_gating_pkg::open_record();
    $fwrite(fd, "ports %m %0d %h\n", cycles, sum);
    $fclose(fd);
  end

endmodule

bind rsu_clock_gate rsu_gating_gate u_gating (
  .clk(rsu_tb.clk),
  .gclk(gclk)
);

bind rsu_sram_tile rsu_gating_sram u_gating (
  .clk(rsu_tb.clk),
  .ram_clk(u_ram.clk),
  .ce_in(u_ram.ce_in)
);

bind rsu_sram_knot rsu_gating_sram u_gating (
  .clk(rsu_tb.clk),
  .ram_clk(u_ram.clk),
  .ce_in(u_ram.ce_in)
);

bind rsu rsu_gating_ports #(
  .WIDTH(397)
) u_gating (
  .clk(rsu_tb.clk),
  .outputs({s_tile_tready, s_mv_tready, m_pix_tvalid, m_pix_tdata, m_pix_tlast, pass_out,
            s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid,
            s_axil_rdata, s_axil_rresp, scan_out})
);
