`timescale 1ns/1ps

module rsu_edges_tb;

  // edges from an input to its event, as the revision-3 RTL has them
  localparam longint TILE_LATENCY = 1;
  localparam longint VECTOR_LATENCY = 0;
  localparam longint CLAMP_LATENCY = 674;

  localparam int KIND_TILE = 0;
  localparam int KIND_VECTOR = 1;
  localparam int KIND_CLAMP = 2;
  localparam int TILE_SENSOR = 0;
  localparam int CLAMP_SENSOR = 1;
  localparam int VECTOR_SENSOR = 2;
  localparam int TILE_HEIGHT = 18;

  localparam logic [11:0] ADDR_LAMBDA = 12'h008;
  localparam logic [11:0] ADDR_GEOM0 = 12'h010;
  localparam logic [11:0] ADDR_JOB = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [31:0] CORE_STICKY = 32'h7E00_0000;
  localparam logic [31:0] CORE_STATE = 32'h0000_FFF7;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0004;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int ERROR_LIMIT = 8;
  localparam int PULSES = 64;

  // clocks and resets
  real period_ns;
  real drive_ns;
  real sample_ns;
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  longint cycle;

  // ports
  logic s_tile_tvalid;
  logic s_tile_tready;
  logic [63:0] s_tile_tdata;
  logic s_tile_tlast;
  logic s_mv_tvalid;
  logic s_mv_tready;
  logic [63:0] s_mv_tdata;
  logic s_mv_tlast;
  logic m_pix_tvalid;
  logic m_pix_tready;
  logic [63:0] m_pix_tdata;
  logic m_pix_tlast;
  logic [271:0] pass_in;
  logic [271:0] pass_out;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rsu dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_tile_tvalid(s_tile_tvalid),
    .s_tile_tready(s_tile_tready),
    .s_tile_tdata(s_tile_tdata),
    .s_tile_tlast(s_tile_tlast),
    .s_mv_tvalid(s_mv_tvalid),
    .s_mv_tready(s_mv_tready),
    .s_mv_tdata(s_mv_tdata),
    .s_mv_tlast(s_mv_tlast),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tlast(m_pix_tlast),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int errors;
  int cases;
  longint watchdog_cycles;

  // outputs as sampled just before each edge
  logic tile_ready_s;
  logic mv_ready_s;
  logic awready_s;
  logic wready_s;
  logic bvalid_s;
  logic [1:0] bresp_s;
  logic arready_s;
  logic rvalid_s;
  logic [31:0] rdata_s;
  logic [1:0] rresp_s;

  // reset pulses by the clk edges after which the port fell and rose
  longint core_fall [PULSES];
  longint core_rise [PULSES];
  int core_pulses;
  longint cfg_fall [PULSES];
  longint cfg_rise [PULSES];
  int cfg_pulses;

  // inputs planned for an edge and held from it until taken
  longint tile_at;
  bit tile_event;
  bit tile_fill;
  int tile_row;
  int tile_beat;
  longint tile_taken;
  longint vector_at;
  logic [63:0] vector_word;
  bit vector_last;
  longint vector_taken;
  longint write_at;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  longint address_taken;
  longint data_taken;
  longint read_at;
  logic [11:0] read_addr;
  longint read_taken;

  // responses in order of arrival
  longint write_answered [$];
  logic [1:0] write_resp [$];
  longint read_answered [$];
  logic [31:0] read_data [$];
  logic [1:0] read_resp [$];

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("rsu_edges_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string check, input string detail);
    errors++;
    $display("ERROR %s cycle %0d: %s: %s", test_name, cycle, check, detail);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // cfg_clk rises on odd edges
  function automatic longint cfg_edge_from(input longint edge_number);
    return edge_number | 1;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_TILE: return "tile_framing";
      KIND_VECTOR: return "mv_reserved";
      default: return "clamped";
    endcase
  endfunction

  function automatic logic [31:0] kind_bit(input int kind);
    case (kind)
      KIND_TILE: return 32'h1 << 25;
      KIND_VECTOR: return 32'h1 << 26;
      default: return 32'h1 << (27 + CLAMP_SENSOR);
    endcase
  endfunction

  function automatic longint kind_latency(input int kind);
    case (kind)
      KIND_TILE: return TILE_LATENCY;
      KIND_VECTOR: return VECTOR_LATENCY;
      default: return CLAMP_LATENCY;
    endcase
  endfunction

  // A conditional between string literals pads the shorter one with spaces
  // in Verilator, so the choice is made between string arguments.
  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic string offset_text(input longint offset, input string reference);
    if (offset == 0) begin
      return {"on ", reference};
    end
    return $sformatf("%0d %s %s %s", offset < 0 ? -offset : offset, pick(offset == 1 || offset == -1, "edge", "edges"),
                     pick(offset < 0, "before", "after"), reference);
  endfunction

  // The manual's synchronized reset is active from the second edge of its
  // clock after the port falls. That edge launches it, so the registers of
  // the domain see it from the next edge up to the second edge after the
  // port rises.
  function automatic bit core_reset_on(input longint edge_number);
    for (int i = 0; i < core_pulses; i++) begin
      if (edge_number >= core_fall[i] + 3 && edge_number <= core_rise[i] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // register reset launch, and the first edge that takes requests after it
  function automatic longint cfg_launch(input longint fall_after);
    return cfg_edge_from(fall_after + 1) + 2;
  endfunction

  function automatic longint cfg_reopen(input longint rise_after);
    return cfg_edge_from(rise_after + 1) + 4;
  endfunction

  // first edge that takes requests after the core reset, which the register
  // file sees through one cfg_clk register
  function automatic longint core_reopen(input longint rise_after);
    return cfg_edge_from(rise_after + 3) + 2;
  endfunction

  // A kind's bit after an edge by the rules of the interface manual (section
  // Registers), from an edge at which it was 0. Its event sets it, the two
  // clk edges after the write edge clear it unless an event fell on one of
  // the two edges before, and the core reset clears it.
  function automatic bit expected_bit(input longint after_edge, input longint start, input longint event_edge,
                                      input longint write_edge);
    bit value;
    value = 1'b0;
    for (longint m = start + 1; m <= after_edge; m++) begin
      if (core_reset_on(m)) begin
        value = 1'b0;
      end else if (m == event_edge) begin
        value = 1'b1;
      end else if (write_edge >= 0 && (m == write_edge + 1 || m == write_edge + 2)
                   && m - 1 != event_edge && m - 2 != event_edge) begin
        value = 1'b0;
      end
    end
    return value;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    drive_ns = 0.2 * period_ns;
    sample_ns = 0.8 * period_ns;
    clk = 1'b0;
    cfg_clk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail("watchdog", $sformatf("no end after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  initial begin
    tile_ready_s = 1'b0;
    mv_ready_s = 1'b0;
    awready_s = 1'b0;
    wready_s = 1'b0;
    bvalid_s = 1'b0;
    bresp_s = '0;
    arready_s = 1'b0;
    rvalid_s = 1'b0;
    rdata_s = '0;
    rresp_s = '0;
    forever begin
      @(posedge clk);
      #(sample_ns);
      tile_ready_s = s_tile_tready;
      mv_ready_s = s_mv_tready;
      awready_s = s_axil_awready;
      wready_s = s_axil_wready;
      bvalid_s = s_axil_bvalid;
      bresp_s = s_axil_bresp;
      arready_s = s_axil_arready;
      rvalid_s = s_axil_rvalid;
      rdata_s = s_axil_rdata;
      rresp_s = s_axil_rresp;
    end
  end

  // tile beat of the running job
  task automatic offer_tile();
    s_tile_tdata = {8{8'(tile_row * 24 + tile_beat)}};
    s_tile_tlast = tile_event ? tile_beat != 23 : tile_beat == 23;
    s_tile_tvalid = 1'b1;
  endtask

  // One clk edge. Its handshakes are judged from the inputs as driven and
  // the outputs as sampled before it, then the inputs of the next edge are
  // driven. Only this task drives the ports other than the resets, so no two
  // processes race at the drive time.
  task automatic step();
    longint n;
    @(posedge clk);
    #(drive_ns);
    n = cycle;

    if (core_reset_on(n) && (tile_ready_s !== 1'b0 || mv_ready_s !== 1'b0)) begin
      fail("stream readies in the core reset", $sformatf("s_tile_tready %b s_mv_tready %b on edge %0d", tile_ready_s,
                                                         mv_ready_s, n));
    end

    if (s_tile_tvalid && tile_ready_s === 1'b1) begin
      s_tile_tvalid = 1'b0;
      tile_taken = n;
      tile_beat++;
      if (tile_beat == 24) begin
        tile_beat = 0;
        tile_row++;
      end
    end
    if (s_mv_tvalid && mv_ready_s === 1'b1) begin
      s_mv_tvalid = 1'b0;
      vector_taken = n;
    end

    if (n % 2 == 1) begin
      if (s_axil_awvalid && awready_s === 1'b1) begin
        s_axil_awvalid = 1'b0;
        address_taken = n;
      end
      if (s_axil_wvalid && wready_s === 1'b1) begin
        s_axil_wvalid = 1'b0;
        data_taken = n;
      end
      if (s_axil_arvalid && arready_s === 1'b1) begin
        s_axil_arvalid = 1'b0;
        read_taken = n;
      end
      if (bvalid_s === 1'b1) begin
        write_answered.push_back(n);
        write_resp.push_back(bresp_s);
      end
      if (rvalid_s === 1'b1) begin
        read_answered.push_back(n);
        read_data.push_back(rdata_s);
        read_resp.push_back(rresp_s);
      end
    end

    if ((tile_at >= 0 && tile_at <= n + 1) || (tile_fill && !s_tile_tvalid && tile_row < TILE_HEIGHT)) begin
      tile_at = -1;
      offer_tile();
    end
    if (vector_at >= 0 && vector_at <= n + 1) begin
      vector_at = -1;
      s_mv_tdata = vector_word;
      s_mv_tlast = vector_last;
      s_mv_tvalid = 1'b1;
    end
    if (write_at >= 0 && write_at <= n + 1) begin
      write_at = -1;
      s_axil_awaddr = write_addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strb;
      s_axil_wvalid = 1'b1;
    end
    if (read_at >= 0 && read_at <= n + 1) begin
      read_at = -1;
      s_axil_araddr = read_addr;
      s_axil_arvalid = 1'b1;
    end
  endtask

  task automatic run_to(input longint edge_number);
    while (cycle < edge_number) begin
      step();
    end
  endtask

  // reset ports
  task automatic set_core_port(input logic value);
    #(0.1 * period_ns);
    rst_n = value;
    if (!value) begin
      core_fall[core_pulses] = cycle;
      core_rise[core_pulses] = 64'h3FFF_FFFF_FFFF_FFFF;
      core_pulses++;
    end else begin
      core_rise[core_pulses - 1] = cycle;
    end
  endtask

  task automatic set_cfg_port(input logic value);
    #(0.1 * period_ns);
    cfg_rst_n = value;
    if (!value) begin
      cfg_fall[cfg_pulses] = cycle;
      cfg_rise[cfg_pulses] = 64'h3FFF_FFFF_FFFF_FFFF;
      cfg_pulses++;
    end else begin
      cfg_rise[cfg_pulses - 1] = cycle;
    end
  endtask

  // register accesses outside the cases
  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    longint limit;
    write_answered.delete();
    write_resp.delete();
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_at = cfg_edge_from(cycle + 1);
    limit = cycle + 200;
    while (write_answered.size() == 0 && cycle < limit) begin
      step();
    end
    if (write_answered.size() == 0 || write_resp[0] !== OKAY) begin
      fail("register write", $sformatf("write %h = %h: %0d responses, first %b", addr, data, write_answered.size(),
                                       write_resp.size() > 0 ? write_resp[0] : 2'bxx));
    end
    write_answered.delete();
    write_resp.delete();
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    longint limit;
    read_answered.delete();
    read_data.delete();
    read_resp.delete();
    read_addr = addr;
    read_at = cfg_edge_from(cycle + 1);
    limit = cycle + 200;
    while (read_answered.size() == 0 && cycle < limit) begin
      step();
    end
    data = read_data.size() > 0 ? read_data[0] : 'x;
    if (read_answered.size() == 0 || read_resp[0] !== OKAY) begin
      fail("register read", $sformatf("read %h: %0d responses", addr, read_answered.size()));
    end
    read_answered.delete();
    read_data.delete();
    read_resp.delete();
  endtask

  // every sticky bit of the core cleared
  task automatic clear_core_bits(input string check);
    logic [31:0] status;
    write_register(ADDR_STATUS, CORE_STICKY, 4'hF);
    read_register(ADDR_STATUS, status);
    if ((status & CORE_STICKY) !== 32'd0) begin
      fail(check, $sformatf("STATUS %h after a clear of every sticky bit of the core", status));
    end
  endtask

  // status poll
  task automatic wait_status(input string what, input logic [31:0] mask, input logic [31:0] value,
                             output logic [31:0] status);
    int tries;
    tries = 0;
    read_register(ADDR_STATUS, status);
    while ((status & mask) !== value && tries < 400) begin
      repeat (8) step();
      read_register(ADDR_STATUS, status);
      tries++;
    end
    if ((status & mask) !== value) begin
      fail(what, $sformatf("STATUS %h, waited for %h under mask %h", status, value, mask));
    end
  endtask

  // tile job
  task automatic start_tile_job();
    logic [31:0] status;
    write_register(ADDR_GEOM0 + 12'(4 * TILE_SENSOR), {16'(15 * 65536 / (TILE_HEIGHT - 1)), 16'(TILE_HEIGHT)}, 4'hF);
    write_register(ADDR_JOB, 32'(TILE_SENSOR), 4'hF);
    wait_status("job start", STATUS_BUSY, STATUS_BUSY, status);
    tile_row = 0;
    tile_beat = 0;
  endtask

  task automatic finish_tile_job();
    logic [31:0] status;
    tile_event = 1'b0;
    tile_fill = 1'b1;
    while (tile_row < TILE_HEIGHT || s_tile_tvalid) begin
      step();
    end
    tile_fill = 1'b0;
    wait_status("job end", STATUS_BUSY, 32'd0, status);
  endtask

  // vector fields
  function automatic logic [63:0] vector(input int dx, input int dy, input int weight, input int row, input int sensor,
                                         input int reserved);
    return {10'(reserved), 2'(sensor), 12'(row), 8'(weight), 16'(dy), 16'(dx)};
  endfunction

  // The clamping frame is a single vector at row 4095, which bins into knot
  // 15 alone. With LAMBDA at 0 no other knot gets a displacement, so knot 15,
  // the first that the smoother takes, makes the only clamp of every frame.
  task automatic plan_input(input int kind, input longint edge_number);
    case (kind)
      KIND_TILE: begin
        tile_event = 1'b1;
        tile_at = edge_number;
      end
      KIND_VECTOR: begin
        vector_word = vector(0, 0, 0, 0, VECTOR_SENSOR, 1);
        vector_last = 1'b0;
        vector_at = edge_number;
      end
      default: begin
        vector_word = vector(2047, 0, 255, 4095, CLAMP_SENSOR, 0);
        vector_last = 1'b1;
        vector_at = edge_number;
      end
    endcase
  endtask

  // case observations
  task automatic begin_case();
    tile_taken = -1;
    vector_taken = -1;
    address_taken = -1;
    data_taken = -1;
    read_taken = -1;
    write_answered.delete();
    write_resp.delete();
    read_answered.delete();
    read_data.delete();
    read_resp.delete();
    cases++;
  endtask

  task automatic plan_clear(input longint handshake);
    write_addr = ADDR_STATUS;
    write_data = CORE_STICKY;
    write_strb = 4'hF;
    write_at = handshake;
  endtask

  task automatic plan_read(input longint handshake);
    read_addr = ADDR_STATUS;
    read_at = handshake;
  endtask

  task automatic check_input(input string check, input int kind, input longint input_edge, output bit ok);
    longint taken;
    taken = kind == KIND_TILE ? tile_taken : vector_taken;
    ok = taken == input_edge;
    if (!ok) begin
      fail({check, ", input"}, $sformatf("taken on edge %0d, offered for edge %0d", taken, input_edge));
    end
  endtask

  task automatic check_clear(input string check, input longint handshake, output bit ok);
    ok = address_taken == handshake && data_taken == handshake;
    if (!ok) begin
      fail({check, ", write handshake"}, $sformatf("address taken on edge %0d and data on %0d, offered for edge %0d",
                                                   address_taken, data_taken, handshake));
    end
  endtask

  // end of a clamping solve
  task automatic settle_kind(input int kind, input string check, input bit kept);
    logic [31:0] status;
    logic [31:0] pending;
    logic [31:0] complete;
    if (kind == KIND_CLAMP) begin
      pending = 32'h1 << (4 + CLAMP_SENSOR);
      complete = 32'h1 << (8 + CLAMP_SENSOR);
      wait_status({check, ", solve end"}, pending | complete, complete, status);
      if (((status & kind_bit(kind)) != 0) !== kept) begin
        fail({check, ", set-complete flag"}, $sformatf("STATUS %h once the flag reads 1, expected the bit %b", status,
                                                       kept));
      end
    end
  endtask

  // A clear whose address and data are taken on one cfg_clk edge, so that
  // the slave takes it on the write edge one cfg_clk period later, against
  // an event offset edges from the write edge. A read is taken on the write
  // edge or on the second edge of the clear, and one 12 edges after the
  // write edge.
  task automatic latency_case(input int kind, input longint offset, input bit second);
    longint start;
    longint latency;
    longint write_edge;
    longint input_edge;
    longint event_edge;
    longint read_edge;
    longint after_edge;
    string check;
    bit taken;
    bit cleared;
    bit seen [2];
    bit wanted [2];
    logic [31:0] others;

    check = $sformatf("%s, event %s, read on the %s", kind_name(kind), offset_text(offset, "the write edge"),
                      pick(second, "second edge of the clear", "write edge"));
    clear_core_bits({check, ", start"});
    start = cycle;
    latency = kind_latency(kind);
    write_edge = cfg_edge_from(cycle + 8 + (latency > offset ? latency - offset : 0));
    event_edge = write_edge + offset;
    input_edge = event_edge - latency;
    read_edge = second ? write_edge + 2 : write_edge;
    after_edge = write_edge + 12;

    begin_case();
    plan_input(kind, input_edge);
    plan_clear(write_edge - 2);
    plan_read(read_edge - 2);
    run_to(read_edge);
    plan_read(after_edge - 2);
    run_to(after_edge + 4);

    check_input(check, kind, input_edge, taken);
    check_clear(check, write_edge - 2, cleared);
    if (!taken || !cleared) begin
      return;
    end
    if (write_answered.size() != 1 || write_answered[0] != write_edge + 2 || write_resp[0] !== OKAY) begin
      fail({check, ", write response"}, $sformatf("%0d responses, the first on edge %0d, expected OKAY on %0d",
                                                  write_answered.size(),
                                                  write_answered.size() > 0 ? write_answered[0] : -1, write_edge + 2));
      return;
    end
    if (read_answered.size() != 2 || read_answered[0] != read_edge + 2 || read_answered[1] != after_edge + 2
        || read_resp[0] !== OKAY || read_resp[1] !== OKAY) begin
      fail({check, ", read responses"}, $sformatf("%0d responses, the first on edge %0d, expected OKAY on %0d and %0d",
                                                  read_answered.size(),
                                                  read_answered.size() > 0 ? read_answered[0] : -1, read_edge + 2,
                                                  after_edge + 2));
      return;
    end

    seen[0] = (read_data[0] & kind_bit(kind)) != 0;
    seen[1] = (read_data[1] & kind_bit(kind)) != 0;
    wanted[0] = expected_bit(read_edge - 1, start, event_edge, write_edge);
    wanted[1] = expected_bit(after_edge - 1, start, event_edge, write_edge);
    others = (read_data[0] | read_data[1]) & CORE_STICKY & ~kind_bit(kind);
    if (seen[0] !== wanted[0] || seen[1] !== wanted[1] || others !== 32'd0) begin
      fail({check, ", reads"}, $sformatf("STATUS %h then %h, the bit %b then %b, expected %b then %b", read_data[0],
                                         read_data[1], seen[0], seen[1], wanted[0], wanted[1]));
    end
    settle_kind(kind, check, wanted[1]);
  endtask

  // An event on the edge that launches the synchronized core reset, the last
  // edge before its registers see it, or on the edge before. The read taken
  // at the port on the last cfg_clk edge up to the launch reaches the slave
  // on the edge at which the register file first sees the reset, so it must
  // wait in its slice.
  task automatic core_reset_case(input int kind, input bit second_cycle, input bit on_launch);
    longint latency;
    longint fall_after;
    longint launch;
    longint event_edge;
    longint input_edge;
    longint read_edge;
    longint reopen;
    string check;
    bit taken;
    logic [31:0] status;

    check = $sformatf("%s, event on the %s, rst_n falling in the %s clk cycle", kind_name(kind),
                      pick(on_launch, "edge that launches the core reset", "edge before the launch"),
                      pick(second_cycle, "second", "first"));
    if (kind == KIND_TILE) begin
      start_tile_job();
    end
    clear_core_bits({check, ", start"});
    latency = kind_latency(kind);
    fall_after = cfg_edge_from(cycle + 8 + latency) + (second_cycle ? 1 : 0);
    launch = fall_after + 2;
    event_edge = on_launch ? launch : launch - 1;
    input_edge = event_edge - latency;
    read_edge = launch % 2 == 1 ? launch : launch - 1;

    begin_case();
    plan_input(kind, input_edge);
    plan_read(read_edge);
    run_to(fall_after);
    set_core_port(1'b0);
    run_to(fall_after + 10);
    set_core_port(1'b1);
    reopen = core_reopen(cycle);
    run_to(reopen + 6);

    check_input(check, kind, input_edge, taken);
    if (!taken) begin
      return;
    end
    if (read_taken != read_edge) begin
      fail({check, ", read handshake"}, $sformatf("address taken on edge %0d, offered for edge %0d", read_taken,
                                                  read_edge));
      return;
    end
    if (read_answered.size() != 1 || read_resp[0] !== OKAY) begin
      fail({check, ", held read"}, $sformatf("%0d responses", read_answered.size()));
      return;
    end
    if ((read_data[0] & (CORE_STICKY | CORE_STATE)) !== 32'd0) begin
      fail({check, ", held read"}, $sformatf("STATUS %h on edge %0d, expected the core's fields 0", read_data[0],
                                             read_answered[0]));
    end
    if (read_answered[0] != reopen + 2) begin
      fail({check, ", held read response"}, $sformatf("on edge %0d, expected on %0d once the slave takes the read on the first edge that takes requests, %0d",
                                                      read_answered[0], reopen + 2, reopen));
    end

    // knot memory clear
    repeat (80) step();
    read_register(ADDR_STATUS, status);
    if ((status & (CORE_STICKY | CORE_STATE)) !== 32'd0) begin
      fail({check, ", read after the reset"}, $sformatf("STATUS %h, expected the core's fields 0", status));
    end
  endtask

  // A clear that the slave takes on the edge that launches the synchronized
  // register reset, against an event offset edges from that write edge. A
  // read waits on the port through the reset.
  task automatic cfg_reset_case(input int kind, input longint offset, input bit second_cycle);
    longint start;
    longint latency;
    longint fall_after;
    longint write_edge;
    longint event_edge;
    longint input_edge;
    longint reopen;
    string check;
    bit taken;
    bit cleared;
    bit seen;
    bit wanted;

    check = $sformatf("%s, event %s, cfg_rst_n launched on the write edge", kind_name(kind),
                      offset_text(offset, "the write edge"));

    // the register reset restores LAMBDA
    if (kind == KIND_CLAMP) begin
      write_register(ADDR_LAMBDA, 32'd0, 4'hF);
    end
    clear_core_bits({check, ", start"});
    start = cycle;
    latency = kind_latency(kind);
    write_edge = cfg_edge_from(cycle + 8 + (latency > offset ? latency - offset : 0));
    fall_after = write_edge - 4 + (second_cycle ? 1 : 0);
    event_edge = write_edge + offset;
    input_edge = event_edge - latency;

    begin_case();
    plan_input(kind, input_edge);
    plan_clear(write_edge - 2);
    plan_read(write_edge + 2);
    run_to(fall_after);
    set_cfg_port(1'b0);
    if (cfg_launch(fall_after) != write_edge) begin
      fail({check, ", placement"}, $sformatf("the register reset launches on edge %0d, not on the write edge %0d",
                                             cfg_launch(fall_after), write_edge));
    end
    run_to(write_edge + 12);
    set_cfg_port(1'b1);
    reopen = cfg_reopen(cycle);
    run_to(reopen + 40);

    check_input(check, kind, input_edge, taken);
    check_clear(check, write_edge - 2, cleared);
    if (!taken || !cleared) begin
      return;
    end
    if (write_answered.size() != 0) begin
      fail({check, ", write response"}, $sformatf("on edge %0d, expected none", write_answered[0]));
    end
    if (read_taken != reopen || read_answered.size() != 1 || read_answered[0] != reopen + 4
        || read_resp[0] !== OKAY) begin
      fail({check, ", held read response"}, $sformatf("address taken on edge %0d and answered on %0d (%0d responses), expected %0d and %0d",
                                                      read_taken, read_answered.size() > 0 ? read_answered[0] : -1,
                                                      read_answered.size(), reopen, reopen + 4));
      return;
    end
    seen = (read_data[0] & kind_bit(kind)) != 0;
    wanted = expected_bit(reopen + 1, start, event_edge, write_edge);
    if (seen !== wanted || (read_data[0] & CORE_STICKY & ~kind_bit(kind)) !== 32'd0) begin
      fail({check, ", held read"}, $sformatf("STATUS %h, the bit %b, expected %b", read_data[0], seen, wanted));
    end
    settle_kind(kind, check, wanted);
  endtask

  initial begin
    errors = 0;
    cases = 0;
    watchdog_cycles = 60000;
    core_pulses = 0;
    cfg_pulses = 0;
    tile_at = -1;
    tile_event = 1'b0;
    tile_fill = 1'b0;
    tile_row = 0;
    tile_beat = 0;
    tile_taken = -1;
    vector_at = -1;
    vector_word = '0;
    vector_last = 1'b0;
    vector_taken = -1;
    write_at = -1;
    read_at = -1;

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_tile_tvalid = 1'b0;
    s_tile_tdata = '0;
    s_tile_tlast = 1'b0;
    s_mv_tvalid = 1'b0;
    s_mv_tdata = '0;
    s_mv_tlast = 1'b0;
    m_pix_tready = 1'b1;
    pass_in = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("plusargs", "no +test=NAME given");
      finish_run();
    end
    $display("rsu_edges_tb: %s, clk period %0.3f ns", test_name, period_ns);

    // power-up resets and knot memory clear
    core_fall[0] = 0;
    core_rise[0] = 64'h3FFF_FFFF_FFFF_FFFF;
    core_pulses = 1;
    cfg_fall[0] = 0;
    cfg_rise[0] = 64'h3FFF_FFFF_FFFF_FFFF;
    cfg_pulses = 1;
    repeat (16) step();
    set_core_port(1'b1);
    set_cfg_port(1'b1);
    repeat (90) step();
    write_register(ADDR_LAMBDA, 32'd0, 4'hF);

    case (test_name)
      "latency": begin
        start_tile_job();
        for (int kind = KIND_TILE; kind <= KIND_CLAMP; kind++) begin
          for (longint offset = -3; offset <= 3; offset++) begin
            latency_case(kind, offset, 1'b0);
            latency_case(kind, offset, 1'b1);
          end
          if (kind == KIND_TILE) begin
            finish_tile_job();
          end
        end
      end
      "reset_edges": begin
        for (int second_cycle = 1; second_cycle >= 0; second_cycle--) begin
          for (int kind = KIND_TILE; kind <= KIND_CLAMP; kind++) begin
            core_reset_case(kind, second_cycle != 0, 1'b0);
            core_reset_case(kind, second_cycle != 0, 1'b1);
          end
        end
        start_tile_job();
        for (int kind = KIND_TILE; kind <= KIND_CLAMP; kind++) begin
          for (longint offset = -3; offset <= 3; offset++) begin
            cfg_reset_case(kind, offset, offset % 2 != 0);
          end
          if (kind == KIND_TILE) begin
            finish_tile_job();
          end
        end
      end
      default: begin
        fail("plusargs", {"unknown run ", test_name});
      end
    endcase

    if (test_name == "latency") begin
      $display("latency: events of tile_framing, mv_reserved and clamped %0d, %0d and %0d edges after their inputs",
               TILE_LATENCY, VECTOR_LATENCY, CLAMP_LATENCY);
    end
    $display("%s: %0d cases, %0d cycles", test_name, cases, cycle);
    finish_run();
  end

endmodule
