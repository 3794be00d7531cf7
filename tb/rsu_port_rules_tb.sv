`timescale 1ns/1ps

module rsu_port_rules_tb;

  localparam int HEIGHT = 18;
  localparam int ROW_BEATS = 16;
  localparam int TILE_BEATS = 24;
  localparam int JOB_BEATS = HEIGHT * ROW_BEATS;
  localparam int SENSOR = 0;

  localparam logic [11:0] ADDR_GEOM0 = 12'h010;
  localparam logic [11:0] ADDR_JOB = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int ERROR_LIMIT = 8;
  localparam int PULSES = 256;

  // case timing in clk edges
  localparam longint RESET_EDGES = 10;
  localparam longint CLEAR_EDGES = 80;
  localparam longint WRITE_LEAD = 12;
  localparam longint JOB_LIMIT = 4000;
  localparam int TRACE = 4096;

  // status windows, offsets in clk edges
  localparam longint START_FROM = -8;
  localparam longint START_TO = 72;
  localparam longint END_FROM = -8;
  localparam longint END_TO = 16;
  localparam longint CHAIN_TAIL = 24;
  localparam int REPEATS = 6;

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
  string case_name;
  int errors;
  int cases;
  longint watchdog_cycles;

  // outputs as sampled just before each edge
  logic tile_ready_s;
  logic mv_ready_s;
  logic pix_valid_s;
  logic pix_last_s;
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

  // inputs planned for an edge and held from it until taken
  bit tile_fill;
  int tile_row;
  int tile_beat;
  longint stall_from;
  longint stall_to;
  longint write_at;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  longint address_taken;
  longint data_taken;
  longint read_at;
  logic [11:0] read_addr;
  longint read_taken;
  bit chain_on;

  // the running job as seen at the pixel port, edges counted from its write
  longint job_edge;
  longint beats [$];
  int rows_out;
  longint last_edge;
  bit offered [TRACE];

  // reference jobs without a reset
  longint reference_beats [$];
  bit reference_offered [TRACE];

  // responses in order of arrival, and the handshakes of a read chain
  longint write_answered [$];
  logic [1:0] write_resp [$];
  longint read_answered [$];
  logic [31:0] read_data [$];
  logic [1:0] read_resp [$];
  longint chain_taken [$];
  logic [31:0] chain_data [$];
  bit chain_record;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
      $error("rsu_port_rules_tb: %0d errors", errors);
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

  // The synchronized core reset is active from the second edge after the
  // port falls, so the registers of the core see it from the edge after
  // that up to the second edge after the port rises.
  function automatic bit core_reset_on(input longint edge_number);
    for (int i = 0; i < core_pulses; i++) begin
      if (edge_number >= core_fall[i] + 3 && edge_number <= core_rise[i] + 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The outputs are unknown up to the first edge that the power-up reset
  // reaches, so the rules of the core reset hold from the edge after it.
  function automatic bit rules_apply(input longint edge_number);
    return core_reset_on(edge_number) && !(core_pulses > 0 && edge_number < core_fall[0] + 4);
  endfunction

  function automatic int queued_of(input logic [31:0] status);
    return int'(status[1:0]);
  endfunction

  function automatic int busy_of(input logic [31:0] status);
    return int'(status[2]);
  endfunction

  function automatic int done_since(input logic [31:0] status, input logic [31:0] earlier);
    return int'(8'(status[23:16] - earlier[23:16]));
  endfunction

  function automatic string status_text(input logic [31:0] status, input logic [31:0] earlier);
    return $sformatf("STATUS %h, queued %0d, busy %0d, done %0d after %0d", status, queued_of(status), busy_of(status),
                     status[23:16], earlier[23:16]);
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
    pix_valid_s = 1'b0;
    pix_last_s = 1'b0;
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
      pix_valid_s = m_pix_tvalid;
      pix_last_s = m_pix_tlast;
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

  task automatic offer_tile();
    s_tile_tdata = {8{8'(tile_row * 7 + tile_beat)}};
    s_tile_tlast = tile_beat == TILE_BEATS - 1;
    s_tile_tvalid = 1'b1;
  endtask

  // Every clk edge. Its handshakes are judged from the inputs as driven and
  // the outputs as sampled before it, then the inputs of the next edge are
  // driven. Only this process drives the ports other than the resets. It is
  // a process rather than a task, because Verilator copies a task into each
  // caller and the build then takes minutes.
  event stepped;

  initial begin
    longint n;
    forever begin
      @(posedge clk);
      #(drive_ns);
      n = cycle;

      // no beat inside the core reset
      if (rules_apply(n)) begin
        if (pix_valid_s !== 1'b0) begin
          fail({case_name, ", m_pix_tvalid in the core reset"}, $sformatf("%b in the sample of edge %0d", pix_valid_s,
                                                                         n));
        end
        if (tile_ready_s !== 1'b0) begin
          fail({case_name, ", s_tile_tready in the core reset"}, $sformatf("%b in the sample of edge %0d", tile_ready_s,
                                                                         n));
        end
        if (mv_ready_s !== 1'b0) begin
          fail({case_name, ", s_mv_tready in the core reset"}, $sformatf("%b in the sample of edge %0d", mv_ready_s,
                                                                        n));
        end
      end

      // streams
      if (job_edge >= 0 && n - job_edge >= 0 && n - job_edge < TRACE) begin
        offered[n - job_edge] = pix_valid_s === 1'b1;
      end
      if (pix_valid_s === 1'b1 && m_pix_tready === 1'b1) begin
        if (rules_apply(n)) begin
          fail({case_name, ", beat in the core reset"}, $sformatf("a pixel beat taken on edge %0d", n));
        end
        if (job_edge < 0) begin
          fail({case_name, ", beat without a job"}, $sformatf("a pixel beat taken on edge %0d", n));
        end else begin
          beats.push_back(n - job_edge);
          if (pix_last_s === 1'b1) begin
            rows_out++;
            if (rows_out == HEIGHT) begin
              last_edge = n;
            end
          end
        end
      end
      if (s_tile_tvalid && tile_ready_s === 1'b1) begin
        s_tile_tvalid = 1'b0;
        tile_beat++;
        if (tile_beat == TILE_BEATS) begin
          tile_beat = 0;
          tile_row++;
        end
      end

      // register port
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
          if (chain_record) begin
            chain_taken.push_back(n);
          end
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
        if (chain_on && last_edge >= 0 && n >= last_edge + CHAIN_TAIL) begin
          chain_on = 1'b0;
        end
      end

      // inputs of the next edge
      m_pix_tready = !(n + 1 >= stall_from && n + 1 < stall_to);
      if (tile_fill && !s_tile_tvalid && tile_row < HEIGHT) begin
        offer_tile();
      end
      if (write_at >= 0 && write_at <= n + 1) begin
        write_at = -1;
        s_axil_awaddr = write_addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strb;
        s_axil_wvalid = 1'b1;
      end
      if ((read_at >= 0 && read_at <= n + 1) || (chain_on && read_at < 0 && !s_axil_arvalid)) begin
        read_at = -1;
        s_axil_araddr = read_addr;
        s_axil_arvalid = 1'b1;
      end
      -> stepped;
    end
  end

  // the cases wait for the process above on each edge
  task automatic step();
    @(stepped);
  endtask

  task automatic run_to(input longint edge_number);
    while (cycle < edge_number) begin
      step();
    end
  endtask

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

  // A core reset pulse and the knot memory clear before every job, so that
  // each job starts from the same state and its beats fall on the edges of
  // the reference job.
  task automatic clean_start();
    case_name = {case_name, ", start"};
    tile_fill = 1'b0;
    s_tile_tvalid = 1'b0;
    run_to(cfg_edge_from(cycle + 1));
    set_core_port(1'b0);
    run_to(cycle + RESET_EDGES);
    set_core_port(1'b1);
    repeat (CLEAR_EDGES) step();
  endtask

  // One luma job of sensor 0, written so that the slave port takes its
  // address and data on one cfg_clk edge. A reset of the core becomes active
  // reset_at edges after the write edge, unless reset_at is negative, and
  // m_pix_tready is 0 on stall_edges edges from stall_at. A chain of STATUS
  // reads starts chain_at edges from the write edge unless no_chain is set.
  task automatic run_job(input string name, input longint reset_at, input longint stall_at, input longint stall_edges,
                         input longint chain_at, input bit no_chain, output logic [31:0] earlier,
                         output logic [31:0] later);
    longint write_edge;
    longint limit;

    case_name = name;
    clean_start();
    case_name = name;
    read_register(ADDR_STATUS, earlier);
    if (queued_of(earlier) != 0 || busy_of(earlier) != 0) begin
      fail({name, ", idle before the job"}, status_text(earlier, earlier));
    end

    cases++;
    write_edge = cfg_edge_from(cycle + WRITE_LEAD);
    job_edge = write_edge;
    beats.delete();
    rows_out = 0;
    last_edge = -1;
    for (int i = 0; i < TRACE; i++) begin
      offered[i] = 1'b0;
    end
    stall_from = stall_edges > 0 ? write_edge + stall_at : -1;
    stall_to = stall_edges > 0 ? stall_from + stall_edges : -1;
    address_taken = -1;
    data_taken = -1;
    write_answered.delete();
    write_resp.delete();
    read_answered.delete();
    read_data.delete();
    read_resp.delete();
    chain_taken.delete();
    write_addr = ADDR_JOB;
    write_data = 32'(SENSOR);
    write_strb = 4'hF;
    write_at = write_edge;
    if (!no_chain) begin
      read_addr = ADDR_STATUS;
      read_at = write_edge + chain_at;
      chain_on = 1'b1;
      chain_record = 1'b1;
    end
    tile_row = 0;
    tile_beat = 0;
    tile_fill = 1'b1;

    if (reset_at >= 0) begin
      run_to(write_edge + reset_at - 2);
      set_core_port(1'b0);
      run_to(cycle + RESET_EDGES);
      set_core_port(1'b1);
      tile_fill = 1'b0;
      s_tile_tvalid = 1'b0;
      repeat (CLEAR_EDGES) step();
      if (beats.size() > 0 && beats[$] > reset_at) begin
        fail({name, ", beat after the reset"}, $sformatf("a beat of the cancelled job taken %0d edges after the write edge",
                                                          beats[$]));
      end
    end else begin
      limit = cycle + JOB_LIMIT;
      while ((rows_out < HEIGHT || chain_on) && cycle < limit) begin
        step();
      end
      if (rows_out < HEIGHT) begin
        fail({name, ", job end"}, $sformatf("%0d rows and %0d beats in %0d edges", rows_out, beats.size(), JOB_LIMIT));
      end
      repeat (20) step();
    end
    chain_on = 1'b0;
    limit = cycle + 40;
    while (read_answered.size() < chain_taken.size() && cycle < limit) begin
      step();
    end

    if (address_taken != write_edge || data_taken != write_edge) begin
      fail({name, ", write handshake"}, $sformatf("JOB address taken on edge %0d and data on %0d, offered for %0d",
                                                  address_taken, data_taken, write_edge));
    end
    if (reset_at < 0 && (write_answered.size() != 1 || write_resp[0] !== OKAY)) begin
      fail({name, ", write response"}, $sformatf("%0d responses to the JOB write", write_answered.size()));
    end
    if (read_answered.size() != chain_taken.size()) begin
      fail({name, ", read responses"}, $sformatf("%0d reads taken, %0d answered", chain_taken.size(),
                                                 read_answered.size()));
    end
    chain_record = 1'b0;
    job_edge = -1;
    stall_from = -1;
    stall_to = -1;
    tile_fill = 1'b0;
    s_tile_tvalid = 1'b0;

    // the chain's responses are kept past the read below
    for (int i = 0; i < read_answered.size(); i++) begin
      chain_data.push_back(read_data[i]);
    end
    read_register(ADDR_STATUS, later);
  endtask

  task automatic keep_reference();
    reference_beats = beats;
    for (int i = 0; i < TRACE; i++) begin
      reference_offered[i] = offered[i];
    end
  endtask

  // The beats of a case up to the edge at which its reset becomes active
  // must be those of its reference job.
  task automatic match_reference(input string name, input longint reset_at);
    int count;
    count = 0;
    while (count < reference_beats.size() && reference_beats[count] <= reset_at) begin
      count++;
    end
    for (int i = 0; i < count; i++) begin
      if (i >= beats.size() || beats[i] != reference_beats[i]) begin
        fail({name, ", beats against the reference job"},
             $sformatf("beat %0d taken %0d edges after the write edge, %0d in the reference job", i,
                       i < beats.size() ? beats[i] : -1, reference_beats[i]));
        return;
      end
    end
    if (beats.size() > count && beats[count] <= reset_at) begin
      fail({name, ", beats against the reference job"},
           $sformatf("beat %0d taken %0d edges after the write edge, after the reference job's beats up to the reset",
                     count, beats[count]));
    end
  endtask

  task automatic reference_job(input string name, input longint stall_at, input longint stall_edges);
    logic [31:0] earlier;
    logic [31:0] later;
    run_job(name, -1, stall_at, stall_edges, 0, 1'b1, earlier, later);
    if (beats.size() != JOB_BEATS || rows_out != HEIGHT) begin
      fail({name, ", pixel beats"}, $sformatf("%0d beats in %0d rows, expected %0d in %0d", beats.size(), rows_out,
                                              JOB_BEATS, HEIGHT));
    end
    if (done_since(later, earlier) != 1 || queued_of(later) != 0 || busy_of(later) != 0) begin
      fail({name, ", STATUS after the job"}, status_text(later, earlier));
    end
    keep_reference();
  endtask

  // no beat while the core reset is active
  task automatic pix_reset_run();
    logic [31:0] earlier;
    logic [31:0] later;
    longint beat_edge;
    longint stall_edge;
    int hits;
    int stall_hits;
    string name;

    reference_job("rows, reference job", 0, 0);
    if (reference_beats.size() < JOB_BEATS) begin
      return;
    end
    beat_edge = reference_beats[2 * ROW_BEATS + 4];
    hits = 0;
    for (longint offset = -3; offset <= 4; offset++) begin
      name = $sformatf("rows, reset active %s", offset_text(offset, "beat 4 of row 2"));
      hits += reference_offered[beat_edge + offset + 1];
      run_job(name, beat_edge + offset, 0, 0, 0, 1'b1, earlier, later);
      match_reference(name, beat_edge + offset);
    end

    // m_pix_tready 0 from the edge of beat 8 of row 2 for 12 edges
    stall_edge = reference_beats[2 * ROW_BEATS + 8];
    reference_job("stall, reference job", stall_edge, 12);
    stall_hits = 0;
    for (longint offset = -1; offset <= 10; offset++) begin
      name = $sformatf("stall, reset active %s", offset_text(offset, "the first stalled edge"));
      stall_hits += reference_offered[stall_edge + offset + 1];
      run_job(name, stall_edge + offset, stall_edge, 12, 0, 1'b1, earlier, later);
      match_reference(name, stall_edge + offset);
    end
    if (hits < 2 || stall_hits < 1) begin
      fail("placement", $sformatf("a beat offered in the sample after the reset edge in %0d row and %0d stall cases",
                                  hits, stall_hits));
    end
    $display("pix_reset: a beat offered after the reset edge in %0d of 8 row cases and %0d of 12 stall cases", hits,
             stall_hits);
  endtask

  // STATUS counts each job once
  task automatic status_count_run();
    logic [31:0] earlier;
    logic [31:0] later;
    logic [31:0] status;
    longint job_length;
    longint offset;
    longint first_busy;
    longint first_done;
    longint last_queued;
    int value;
    bit counted;
    int start_seen [START_TO - START_FROM + 1];
    int end_seen [END_TO - END_FROM + 1];
    bit covered;
    string window;
    string name;
    longint write_edge;
    longint end_edge;
    int reads;

    // an earlier job, so that done starts from a count above 0
    reference_job("first job", 0, 0);
    job_length = -1;
    for (int i = 0; i <= START_TO - START_FROM; i++) begin
      start_seen[i] = -1;
    end
    for (int i = 0; i <= END_TO - END_FROM; i++) begin
      end_seen[i] = -1;
    end
    first_busy = -1;
    first_done = -1;
    last_queued = -1;
    reads = 0;

    for (int repeat_number = 0; repeat_number < REPEATS; repeat_number++) begin
      name = $sformatf("job %0d", repeat_number + 1);
      chain_data.delete();
      run_job(name, -1, 0, 0, START_FROM + 2 * repeat_number, 1'b0, earlier, later);
      write_edge = address_taken;
      end_edge = last_edge;
      if (done_since(later, earlier) != 1 || queued_of(later) != 0 || busy_of(later) != 0) begin
        fail({name, ", STATUS after the job"}, status_text(later, earlier));
      end
      if (end_edge < 0 || chain_data.size() != chain_taken.size()) begin
        return;
      end
      if (job_length >= 0 && end_edge - write_edge != job_length) begin
        fail({name, ", job length"}, $sformatf("last beat %0d edges after the write edge, %0d in the first repetition",
                                               end_edge - write_edge, job_length));
      end
      job_length = end_edge - write_edge;

      // every read counts the job once or not yet
      counted = 1'b0;
      for (int i = 0; i < chain_taken.size(); i++) begin
        status = chain_data[i];
        value = queued_of(status) + busy_of(status) + done_since(status, earlier);
        reads++;
        if (chain_taken[i] - end_edge >= END_FROM) begin
          window = {"job end, read ", offset_text(chain_taken[i] - end_edge, "the last beat")};
        end else if (chain_taken[i] - write_edge <= START_TO) begin
          window = {"job start, read ", offset_text(chain_taken[i] - write_edge, "the write handshake")};
        end else begin
          window = {"job, read ", offset_text(chain_taken[i] - write_edge, "the write handshake")};
        end
        if (queued_of(status) > 1) begin
          fail({window, ", queued"}, status_text(status, earlier));
        end
        if (value > 1) begin
          fail({window, ", job counted twice"}, status_text(status, earlier));
        end else if (value == 0 && counted) begin
          fail({window, ", job not counted"}, status_text(status, earlier));
        end else if (value != 0 && chain_taken[i] < write_edge) begin
          fail({window, ", job counted before its write"}, status_text(status, earlier));
        end
        counted |= value != 0;

        offset = chain_taken[i] - write_edge;
        if (offset >= START_FROM && offset <= START_TO) begin
          start_seen[offset - START_FROM] = value;
        end
        offset = chain_taken[i] - end_edge;
        if (offset >= END_FROM && offset <= END_TO) begin
          end_seen[offset - END_FROM] = value;
        end
        offset = chain_taken[i] - write_edge;
        if (busy_of(status) == 1 && queued_of(status) == 0 && (first_busy < 0 || offset < first_busy)) begin
          first_busy = offset;
        end
        if (done_since(status, earlier) == 1 && (first_done < 0 || offset < first_done)) begin
          first_done = offset;
        end
        if (queued_of(status) == 1 && offset > last_queued) begin
          last_queued = offset;
        end
      end

      // every cfg_clk edge of both windows covered
      covered = 1'b1;
      for (longint edge_offset = START_FROM; edge_offset <= START_TO; edge_offset += 2) begin
        covered &= start_seen[edge_offset - START_FROM] >= 0;
      end
      for (longint edge_offset = END_FROM; edge_offset <= END_TO; edge_offset++) begin
        if ((end_edge + edge_offset) % 2 == 1) begin
          covered &= end_seen[edge_offset - END_FROM] >= 0;
        end
      end
      if (covered) begin
        break;
      end
      if (repeat_number == REPEATS - 1) begin
        fail("read coverage", $sformatf("a cfg_clk edge of the windows has no read after %0d jobs", REPEATS));
      end
    end

    // the windows over all repetitions
    counted = 1'b0;
    for (longint edge_offset = START_FROM; edge_offset <= START_TO; edge_offset += 2) begin
      if (start_seen[edge_offset - START_FROM] == 0 && counted) begin
        fail({"job start, read ", offset_text(edge_offset, "the write handshake"), ", repetitions"},
             "the job not counted after an earlier read counted it");
      end
      counted |= start_seen[edge_offset - START_FROM] > 0;
    end
    for (longint edge_offset = END_FROM; edge_offset <= END_TO; edge_offset++) begin
      if (end_seen[edge_offset - END_FROM] == 0) begin
        fail({"job end, read ", offset_text(edge_offset, "the last beat"), ", repetitions"},
             "the job not counted");
      end
    end
    if (last_queued < 0) begin
      $display("status_count: %0d reads, none with queued 1", reads);
    end else begin
      $display("status_count: %0d reads, queued 1 last on the read %0d edges after the write handshake", reads,
               last_queued);
    end
    $display("status_count: busy 1 with queued 0 first %0d edges after the write handshake, %0d from the last beat",
             first_busy, first_busy - job_length);
    $display("status_count: the job first in done %0d edges after the write handshake, %0d from the last beat",
             first_done, first_done - job_length);
  endtask

  // a job whose last beat was taken is counted through a core reset
  task automatic done_reset_run();
    logic [31:0] earlier;
    logic [31:0] later;
    longint reference_end;
    int wanted;
    int counted;
    int kept;
    int cut;
    string name;

    reference_job("reference job", 0, 0);
    if (reference_beats.size() < JOB_BEATS) begin
      return;
    end
    reference_end = reference_beats[JOB_BEATS - 1];
    kept = 0;
    cut = 0;
    for (longint offset = -6; offset <= 6; offset++) begin
      name = $sformatf("reset active %s", offset_text(offset, "the last beat"));
      run_job(name, reference_end + offset, 0, 0, 0, 1'b1, earlier, later);
      match_reference(name, reference_end + offset);
      wanted = last_edge >= 0 && last_edge - address_taken <= reference_end + offset;
      counted = done_since(later, earlier);
      if (counted != wanted || queued_of(later) != 0 || busy_of(later) != 0) begin
        fail({name, ", done"}, $sformatf("%s, expected done %0d after %0d, with the last beat %s", status_text(later,
                                         earlier), 8'(earlier[23:16] + wanted), earlier[23:16],
                                         pick(last_edge >= 0, $sformatf("taken %0d edges after the write edge",
                                                                        last_edge - address_taken), "not taken")));
      end
      kept += wanted;
      cut += 1 - wanted;
    end
    if (kept == 0 || cut == 0) begin
      fail("placement", $sformatf("%0d cases with the last beat taken and %0d without", kept, cut));
    end
    $display("done_reset: last beat %0d edges after the write edge, taken before the reset in %0d of 13 cases",
             reference_end, kept);
  endtask

  initial begin
    errors = 0;
    cases = 0;
    watchdog_cycles = 80000;
    core_pulses = 0;
    case_name = "power-up";
    tile_fill = 1'b0;
    tile_row = 0;
    tile_beat = 0;
    stall_from = -1;
    stall_to = -1;
    write_at = -1;
    read_at = -1;
    chain_on = 1'b0;
    job_edge = -1;
    rows_out = 0;
    last_edge = -1;
    chain_record = 1'b0;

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
    $display("rsu_port_rules_tb: %s, clk period %0.3f ns", test_name, period_ns);

    // power-up resets and knot memory clear
    core_fall[0] = 0;
    core_rise[0] = 64'h3FFF_FFFF_FFFF_FFFF;
    core_pulses = 1;
    repeat (16) step();
    set_core_port(1'b1);
    #(0.1 * period_ns);
    cfg_rst_n = 1'b1;
    repeat (90) step();
    write_register(ADDR_GEOM0 + 12'(4 * SENSOR), {16'(15 * 65536 / (HEIGHT - 1)), 16'(HEIGHT)}, 4'hF);

    case (test_name)
      "pix_reset": pix_reset_run();
      "status_count": status_count_run();
      "done_reset": done_reset_run();
      default: begin
        fail("plusargs", {"unknown run ", test_name});
      end
    endcase

    $display("%s: %0d cases, %0d cycles", test_name, cases, cycle);
    finish_run();
  end

endmodule
