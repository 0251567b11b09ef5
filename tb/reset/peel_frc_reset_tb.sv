// Four-state reset check of peel_frc: no control output may be unknown once its reset has acted.
`timescale 1ns/1ps
module peel_frc_reset_tb;
  import frc_pkg::*;

  // REGISTER MAP
  localparam logic [APB_ADDR_W-1:0] CTRL = 12'h000;
  localparam logic [APB_ADDR_W-1:0] STATUS = 12'h004;
  localparam logic [APB_ADDR_W-1:0] FLUSH = 12'h008;
  localparam logic [APB_ADDR_W-1:0] CLEAR_COLOR = 12'h00C;
  localparam logic [APB_ADDR_W-1:0] QUADS = 12'h010;
  localparam logic [APB_ADDR_W-1:0] SPILL_STALLS = 12'h028;
  localparam logic [APB_DATA_W-1:0] CTRL_RESET = 32'h0000_00F1;

  // RUN LENGTH
  // The tile state takes 256 cycles to initialise after the release, and every phase of the run is
  // followed by at least this many checked core cycles.
  localparam int SETTLE_CYCLES = 300;
  localparam int RESET_CYCLES = 3;                  // the specification's minimum pulse
  localparam int CREDIT_LIMIT = 8;                  // request credits out at once, below the link's 31
  localparam real TIME_LIMIT_NS = 40000.0;

  // CLOCKS
  real  period_ns = 1.11;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock's offset keeps its edges off the core clock's.
  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  // Data inputs are driven as X whenever their link carries no transfer, since the block samples
  // them only at a transfer.
  logic                   exp0_valid = 1'b0;
  logic                   exp0_ready;
  logic [QUAD_DATA_W-1:0] exp0_data = 'x;
  logic [TILE_W-1:0]      exp0_tile = 'x;
  logic [QUAD_W-1:0]      exp0_quad = 'x;
  logic [MASK_W-1:0]      exp0_mask = 'x;
  logic                   exp1_valid = 1'b0;
  logic                   exp1_ready;
  logic [QUAD_DATA_W-1:0] exp1_data = 'x;
  logic [TILE_W-1:0]      exp1_tile = 'x;
  logic [QUAD_W-1:0]      exp1_quad = 'x;
  logic [MASK_W-1:0]      exp1_mask = 'x;
  logic                   l2_req_valid;
  logic [L2_W-1:0]        l2_req_data;
  logic [1:0]             l2_req_slice;
  logic [KIND_W-1:0]      l2_req_kind;
  logic [TILE_W-1:0]      l2_req_tile;
  logic                   l2_req_last;
  logic                   l2_req_credit = 1'b0;
  logic                   l2_rsp_valid = 1'b0;
  logic [L2_W-1:0]        l2_rsp_data = 'x;
  logic [1:0]             l2_rsp_slice = 'x;
  logic                   l2_rsp_credit;
  logic                   l2_link_up;
  logic                   dep_in_valid = 1'b0;
  logic [DEP_W-1:0]       dep_in_data = 'x;
  logic                   dep_out_valid;
  logic [DEP_W-1:0]       dep_out_data;
  logic [APB_ADDR_W-1:0]  apb_paddr = '0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [APB_DATA_W-1:0]  apb_pwdata = 'x;
  logic [APB_DATA_W-1:0]  apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [ALL_CHAINS-1:0]  scan_in = '0;
  logic [ALL_CHAINS-1:0]  scan_out;

  peel_frc dut (.*);

  // CHECK STATE
  int     errors = 0;
  int     unknown_seen [string];
  longint core_edges = 0;
  longint core_low_edges = 0;
  bit     core_released = 1'b0;                 // rst_n has been sampled high after its first pulse
  longint core_checked = 0;
  longint apb_edges = 0;
  longint apb_low_edges = 0;
  bit     apb_released = 1'b0;
  longint apb_checked = 0;
  longint apb_reads_checked = 0;
  longint depth_beats_checked = 0;
  longint request_beats_checked = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic void expect_known(string name, bit unknown, string clock, longint cycle);
    if (!unknown) return;
    errors++;
    if (!unknown_seen.exists(name)) unknown_seen[name] = 0;
    unknown_seen[name]++;
    if (unknown_seen[name] <= 3)
      $display("BENCH FAIL control output %s is unknown in %s cycle %0d after the first reset edge", name, clock, cycle);
  endfunction

  // RESET EDGES
  // Edges are counted from the first one at which the reset is low (R1 and A1).
  always @(posedge clk) begin
    if (rst_n === 1'b0 || core_edges > 0) core_edges++;
    if (rst_n === 1'b0) core_low_edges++;
    if (rst_n === 1'b1 && core_low_edges >= RESET_CYCLES) core_released = 1'b1;
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 || apb_edges > 0) apb_edges++;
    if (presetn === 1'b0) apb_low_edges++;
    if (presetn === 1'b1 && apb_low_edges >= RESET_CYCLES) apb_released = 1'b1;
  end

  // CORE CONTROL OUTPUTS
  // Ready and link-up flops take the synchronized reset directly and are checked from the cycle
  // after R3, every other output from the cycle after the release edge D1. The depth stages have no
  // reset, and their valid is checked from three edges after dep_in_valid was first driven.
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      expect_known("exp0_ready", $isunknown(exp0_ready), "core", core_edges);
      expect_known("exp1_ready", $isunknown(exp1_ready), "core", core_edges);
      expect_known("l2_link_up", $isunknown(l2_link_up), "core", core_edges);
      expect_known("dep_out_valid", $isunknown(dep_out_valid), "core", core_edges);
    end
    if (core_released) begin
      core_checked++;
      expect_known("l2_req_valid", $isunknown(l2_req_valid), "core", core_edges);
      expect_known("l2_req_slice", $isunknown(l2_req_slice), "core", core_edges);
      expect_known("l2_req_kind", $isunknown(l2_req_kind), "core", core_edges);
      expect_known("l2_req_last", $isunknown(l2_req_last), "core", core_edges);
      expect_known("l2_rsp_credit", $isunknown(l2_rsp_credit), "core", core_edges);
      if (l2_req_valid === 1'b1) begin
        request_beats_checked++;
        expect_known("l2_req_tile (with l2_req_valid)", $isunknown(l2_req_tile), "core", core_edges);
      end
      if (dep_out_valid === 1'b1) begin
        depth_beats_checked++;
        expect_known("dep_out_data (with dep_out_valid)", $isunknown(dep_out_data), "core", core_edges);
      end
    end
  end

  // APB OUTPUTS
  // PREADY is low from the cycle after A2. PRDATA is zero except when a read completes without
  // error, so it is checked in every cycle like PSLVERR.
  always @(negedge pclk) begin
    if (apb_edges >= 2)
      expect_known("apb_pready", $isunknown(apb_pready), "APB", apb_edges);
    if (apb_released) begin
      apb_checked++;
      expect_known("apb_pslverr", $isunknown(apb_pslverr), "APB", apb_edges);
      expect_known("apb_prdata", $isunknown(apb_prdata), "APB", apb_edges);
    end
  end

  // EXPORT LINKS
  typedef struct packed {
    logic [TILE_W-1:0]      tile;
    logic [QUAD_W-1:0]      quad;
    logic [MASK_W-1:0]      mask;
    logic [QUAD_DATA_W-1:0] data;
  } quad_t;

  quad_t  link_queue [2][$];
  bit     link_taken [2];
  longint quads_taken = 0;

  always @(posedge clk) begin
    link_taken[0] = exp0_valid === 1'b1 && exp0_ready === 1'b1;
    link_taken[1] = exp1_valid === 1'b1 && exp1_ready === 1'b1;
  end

  always @(negedge clk) begin
    for (int link = 0; link < 2; link++) begin
      if (link_taken[link]) begin
        void'(link_queue[link].pop_front());
        link_taken[link] = 1'b0;
        quads_taken++;
      end
    end
    exp0_valid = link_queue[0].size() > 0;
    {exp0_tile, exp0_quad, exp0_mask, exp0_data} = exp0_valid ? link_queue[0][0] : 'x;
    exp1_valid = link_queue[1].size() > 0;
    {exp1_tile, exp1_quad, exp1_mask, exp1_data} = exp1_valid ? link_queue[1][0] : 'x;
  end

  // Three colors a pixel, or eight distinct ones, which expands every pixel
  function automatic quad_t make_quad(int tile, int quad, bit noisy);
    quad_t q;
    q.tile = TILE_W'(tile);
    q.quad = QUAD_W'(quad);
    q.mask = '1;
    for (int i = 0; i < MASK_W; i++)
      q.data[i * COLOR_W +: COLOR_W] = noisy ? {8'(i), 8'(tile), 8'(quad), 8'h5A} : {8'(i % 3), 8'(tile), 8'(quad), 8'hC3};
    return q;
  endfunction

  // One quad on each of two tiles of every slice, half of them on each link
  task automatic queue_quads(int round);
    int tiles [4] = '{13'h000, 13'h001, 13'h080, 13'h081};
    for (int s = 0; s < SLICE_COUNT; s++) begin
      link_queue[s % 2].push_back(make_quad(tiles[s], round, 1'b0));
      link_queue[(s + 1) % 2].push_back(make_quad(tiles[s] + 2, round + 1, s == round % 4));
    end
  endtask

  task automatic wait_links_empty();
    while (link_queue[0].size() > 0 || link_queue[1].size() > 0) @(negedge clk);
  endtask

  // L2
  // Request credits are kept below CREDIT_LIMIT. Complete EVICT packets are stored per tile, and a
  // FILL or FILL_SPILL is answered from them, one beat per response credit.
  typedef logic [L2_W-1:0] beat_queue_t [$];

  longint      credits_out = 0;
  longint      response_credits = 0;
  beat_queue_t packet [SLICE_COUNT];
  beat_queue_t stored [int];
  beat_queue_t response_data;
  int          response_slice [$];
  longint      fills_answered = 0;
  longint      response_beats = 0;

  function automatic void answer(int slice, int tile, int first, int count);
    if (!stored.exists(tile) || stored[tile].size() < first + count) begin
      fail($sformatf("slice %0d asked for %0d beats of tile %03h from beat %0d, which L2 does not hold", slice, count, tile, first));
      return;
    end
    for (int b = first; b < first + count; b++) begin
      response_data.push_back(stored[tile][b]);
      response_slice.push_back(slice);
    end
    fills_answered++;
  endfunction

  always @(posedge clk) begin
    if (l2_link_up !== 1'b1) begin
      credits_out = 0;
      response_credits = 0;
      foreach (packet[s]) packet[s].delete();
      response_data.delete();
      response_slice.delete();
    end else begin
      if (l2_req_credit === 1'b1) credits_out++;
      if (l2_rsp_credit === 1'b1) response_credits++;
      if (l2_rsp_valid === 1'b1) response_beats++;
      if (l2_req_valid === 1'b1) begin
        credits_out--;
        case (l2_req_kind)
          KIND_EVICT: begin
            packet[l2_req_slice].push_back(l2_req_data);
            if (l2_req_last === 1'b1) begin
              stored[l2_req_tile] = packet[l2_req_slice];
              packet[l2_req_slice].delete();
            end
          end
          KIND_FILL: answer(l2_req_slice, l2_req_tile, 0, FRAG_BEATS + PTR_BEATS);
          KIND_FILL_SPILL: answer(l2_req_slice, l2_req_tile, FRAG_BEATS + PTR_BEATS, int'(l2_req_data[6:0]));
          default: fail($sformatf("request of kind %b reached L2", l2_req_kind));
        endcase
      end
    end
  end

  always @(negedge clk) begin
    l2_req_credit = l2_link_up === 1'b1 && credits_out < CREDIT_LIMIT;
    l2_rsp_valid = l2_link_up === 1'b1 && response_credits > 0 && response_data.size() > 0;
    if (l2_rsp_valid) begin
      l2_rsp_data = response_data.pop_front();
      l2_rsp_slice = 2'(response_slice.pop_front());
      response_credits--;
    end else begin
      l2_rsp_data = 'x;
      l2_rsp_slice = 'x;
    end
  end

  // DEPTH-RETURN BUS
  always @(negedge clk) begin
    dep_in_valid = core_edges % 5 == 2;
    dep_in_data = dep_in_valid ? {16{32'(core_edges)}} : 'x;
  end

  // APB ACCESS
  // The setup phase starts at once; the caller is at a falling edge of pclk.
  task automatic apb_access(input bit write, input logic [APB_ADDR_W-1:0] address,
                            input logic [APB_DATA_W-1:0] write_data,
                            output logic [APB_DATA_W-1:0] read_data, output logic error);
    int waits = 0;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? write_data : 'x;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waits < 100) begin
      @(negedge pclk);
      waits++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB access to %03h: PREADY low for 100 cycles", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!write) begin
      apb_reads_checked++;
      expect_known($sformatf("apb_prdata (read of %03h)", address), $isunknown(apb_prdata), "APB", apb_edges);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    apb_pwrite = 1'b0;
    apb_pwdata = 'x;
  endtask

  task automatic apb_read(logic [APB_ADDR_W-1:0] address, output logic [APB_DATA_W-1:0] data,
                          output logic error);
    apb_access(1'b0, address, 'x, data, error);
  endtask

  task automatic apb_write(logic [APB_ADDR_W-1:0] address, logic [APB_DATA_W-1:0] data);
    logic [APB_DATA_W-1:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("APB write of %08h to %03h failed", data, address));
  endtask

  task automatic expect_ctrl_reset();
    logic [APB_DATA_W-1:0] data;
    logic error;
    apb_read(CTRL, data, error);
    if (error !== 1'b0 || data !== CTRL_RESET)
      fail($sformatf("CTRL read in the first cycle after presetn rose gave %08h, error %b", data, error));
  endtask

  task automatic wait_core_ready();
    logic [APB_DATA_W-1:0] data;
    logic error;
    int polls = 0;
    do begin
      apb_read(STATUS, data, error);
      polls++;
      // A core-side read while the core is initialising must fail cleanly.
      if (data[0] !== 1'b1) apb_read(QUADS, data, error);
      else break;
    end while (polls < 200);
    if (polls == 200) fail("STATUS never showed the core ready");
  endtask

  task automatic flush();
    logic [APB_DATA_W-1:0] data;
    logic error;
    int polls = 0;
    apb_write(FLUSH, 32'h1);
    do begin
      apb_read(FLUSH, data, error);
      polls++;
    end while (data[0] !== 1'b0 && polls < 500);
    if (data[0] !== 1'b0) fail("flush busy never cleared");
  endtask

  task automatic read_counters();
    logic [APB_DATA_W-1:0] data;
    logic error;
    for (logic [APB_ADDR_W-1:0] address = QUADS; address <= SPILL_STALLS; address += 4)
      apb_read(address, data, error);
  endtask

  task automatic wait_fills(int count);
    longint start = core_checked;
    while ((fills_answered < count || response_data.size() > 0) && core_checked < start + 2000) @(negedge clk);
    if (fills_answered < count) fail($sformatf("%0d of %0d fills answered from L2 within 2000 cycles", fills_answered, count));
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic settle();
    longint start = core_checked;
    while (core_checked < start + SETTLE_CYCLES) @(negedge clk);
  endtask

  // WATCHDOG
  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", TIME_LIMIT_NS));
    finish_run();
  end

  task automatic finish_run();
    $display("BENCH NOTE core cycles checked %0d (from the release edge D1), APB cycles checked %0d", core_checked, apb_checked);
    $display("BENCH NOTE quads taken %0d, L2 request beats checked %0d, fills answered from L2 %0d with %0d beats, depth beats checked %0d, APB reads checked %0d",
             quads_taken, request_beats_checked, fills_answered, response_beats, depth_beats_checked, apb_reads_checked);
    $display("BENCH NOTE checked in every cycle: exp0_ready exp1_ready l2_link_up dep_out_valid l2_req_valid l2_req_slice l2_req_kind l2_req_last l2_rsp_credit apb_pready apb_pslverr apb_prdata");
    $display("BENCH NOTE checked with their valid: l2_req_tile dep_out_data; not checked: l2_req_data scan_out");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  logic [APB_DATA_W-1:0] data;
  logic error;

  initial begin
    // Power-up: both resets for the minimum pulse with the clocks running
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        expect_ctrl_reset();
      end
    join
    wait_core_ready();
    apb_write(CLEAR_COLOR, 32'h1234_5678);

    // Traffic, a flush and the counters
    queue_quads(0);
    queue_quads(2);
    wait_links_empty();
    flush();
    read_counters();

    // Fills from L2: fifteen more tiles of slice 0 push its first two out clean, and then both
    // come back from the flush's EVICT packets, the second with its spill beats.
    for (int t = 2; t <= 16; t++) link_queue[t % 2].push_back(make_quad(2 * t, 0, 1'b0));
    wait_links_empty();
    link_queue[0].push_back(make_quad(13'h000, 1, 1'b0));
    wait_fills(1);
    link_queue[1].push_back(make_quad(13'h002, 2, 1'b0));
    wait_fills(3);
    settle();

    // Core reset alone in mid-traffic
    queue_quads(4);
    repeat (4) @(negedge clk);
    core_reset();
    while (l2_link_up !== 1'b1) @(negedge clk);
    @(negedge pclk);
    wait_core_ready();
    queue_quads(6);
    wait_links_empty();
    flush();
    settle();

    // APB reset alone, then an access in the first cycle after it
    @(negedge pclk);
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    expect_ctrl_reset();
    read_counters();
    settle();
    finish_run();
  end

endmodule
