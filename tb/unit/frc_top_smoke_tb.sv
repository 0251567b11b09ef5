// Smoke testbench of the top: resets, registers, depth latency, export steering, the L2 link and flush.
`timescale 1ns/1ps
module frc_top_smoke_tb;
  import frc_pkg::*;

  localparam real CORE_HALF = 0.555;
  localparam real APB_HALF = 5.0;

  // DUT PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [1:0]                   exp_valid = '0;
  logic [1:0]                   exp_ready;
  logic [1:0][QUAD_DATA_W-1:0]  exp_data = '0;
  logic [1:0][TILE_W-1:0]       exp_tile = '0;
  logic [1:0][QUAD_W-1:0]       exp_quad = '0;
  logic [1:0][MASK_W-1:0]       exp_mask = '0;

  logic               l2_req_valid;
  logic [L2_W-1:0]    l2_req_data;
  logic [1:0]         l2_req_slice;
  logic [KIND_W-1:0]  l2_req_kind;
  logic [TILE_W-1:0]  l2_req_tile;
  logic               l2_req_last;
  logic               l2_req_credit = 1'b0;
  logic               l2_rsp_valid = 1'b0;
  logic [L2_W-1:0]    l2_rsp_data = '0;
  logic [1:0]         l2_rsp_slice = '0;
  logic               l2_rsp_credit;
  logic               l2_link_up;

  logic               dep_in_valid = 1'b0;
  logic [DEP_W-1:0]   dep_in_data = '0;
  logic               dep_out_valid;
  logic [DEP_W-1:0]   dep_out_data;

  logic [APB_ADDR_W-1:0] apb_paddr = '0;
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite = 1'b0;
  logic [APB_DATA_W-1:0] apb_pwdata = '0;
  logic [APB_DATA_W-1:0] apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;

  logic [ALL_CHAINS-1:0] scan_out;

  int errors = 0;
  longint cycle = 0;

  always #(CORE_HALF) clk = !clk;
  always #(APB_HALF) pclk = !pclk;
  always @(posedge clk) cycle <= cycle + 1;

  peel_frc dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .exp0_valid (exp_valid[0]), .exp0_ready (exp_ready[0]), .exp0_data (exp_data[0]),
    .exp0_tile (exp_tile[0]), .exp0_quad (exp_quad[0]), .exp0_mask (exp_mask[0]),
    .exp1_valid (exp_valid[1]), .exp1_ready (exp_ready[1]), .exp1_data (exp_data[1]),
    .exp1_tile (exp_tile[1]), .exp1_quad (exp_quad[1]), .exp1_mask (exp_mask[1]),
    .l2_req_valid (l2_req_valid), .l2_req_data (l2_req_data), .l2_req_slice (l2_req_slice),
    .l2_req_kind (l2_req_kind), .l2_req_tile (l2_req_tile), .l2_req_last (l2_req_last),
    .l2_req_credit (l2_req_credit),
    .l2_rsp_valid (l2_rsp_valid), .l2_rsp_data (l2_rsp_data), .l2_rsp_slice (l2_rsp_slice),
    .l2_rsp_credit (l2_rsp_credit), .l2_link_up (l2_link_up),
    .dep_in_valid (dep_in_valid), .dep_in_data (dep_in_data),
    .dep_out_valid (dep_out_valid), .dep_out_data (dep_out_data),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_prdata (apb_prdata), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "smoke bench timed out");
  end

  // DEPTH-RETURN BUS
  logic [DEP_W:0] depth_history [4];
  int depth_checked = 0;

  always @(posedge clk) begin
    depth_history[3] <= depth_history[2];
    depth_history[2] <= depth_history[1];
    depth_history[1] <= {dep_in_valid, dep_in_data};
    if (cycle > 4 && depth_history[3][DEP_W] !== 1'bx) begin
      if (dep_out_valid !== depth_history[3][DEP_W]) begin
        fail("dep_out_valid is not dep_in_valid of three edges before");
      end else if (dep_out_valid && dep_out_data !== depth_history[3][DEP_W-1:0]) begin
        fail("dep_out_data is not dep_in_data of three edges before");
      end else if (dep_out_valid) begin
        depth_checked++;
      end
    end
  end

  always @(posedge clk) begin
    dep_in_valid <= ($urandom_range(0, 2) != 0);
    for (int w = 0; w < DEP_W / 32; w++) begin
      dep_in_data[w * 32 +: 32] <= $urandom;
    end
  end

  // APB
  int apb_waited;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge pclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("PREADY stuck low at address %03h", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_waited = waited;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, wdata, rdata, error);
    if (error !== expected_error) begin
      fail($sformatf("APB %s %03h: PSLVERR %b, expected %b", write ? "write" : "read", address, error, expected_error));
    end else if (expected_error && apb_waited != 0) begin
      fail($sformatf("APB %s %03h: error after %0d wait states, expected none", write ? "write" : "read", address, apb_waited));
    end else if (!write && !expected_error && rdata !== expected) begin
      fail($sformatf("APB read %03h: %08h, expected %08h", address, rdata, expected));
    end
  endtask

  // EXPORT DRIVERS
  typedef struct packed {
    logic [TILE_W-1:0] tile;
    logic [QUAD_W-1:0] quad;
    logic [31:0]       tag;
  } quad_t;

  quad_t  send_queue [2][$];
  quad_t  expect_queue [SLICE_COUNT][$];
  int     quads_accepted = 0;
  int     quads_delivered = 0;
  logic   exports_random_stall = 1'b0;

  function automatic logic [1:0] slice_of(input logic [TILE_W-1:0] tile);
    return {tile[7], tile[0]};
  endfunction

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (exp_valid[l] && exp_ready[l]) begin
        expect_queue[slice_of(exp_tile[l])].push_back(send_queue[l].pop_front());
        quads_accepted++;
      end
    end
    for (int l = 0; l < 2; l++) begin
      if (send_queue[l].size() > 0 && !(exports_random_stall && $urandom_range(0, 3) == 0)) begin
        exp_valid[l] <= 1'b1;
        exp_tile[l] <= send_queue[l][0].tile;
        exp_quad[l] <= send_queue[l][0].quad;
        exp_mask[l] <= send_queue[l][0].tag;
        for (int w = 0; w < QUAD_DATA_W / 32; w++) begin
          exp_data[l][w * 32 +: 32] <= send_queue[l][0].tag ^ w;
        end
      end else begin
        exp_valid[l] <= 1'b0;
      end
    end
  end

  // SLICE PORT MONITOR
  logic monitor_on = 1'b0;
  logic [SLICE_COUNT-1:0] take_even = '0;
  logic [SLICE_COUNT-1:0] take_odd = '0;

  always @(posedge clk) begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (monitor_on && dut.q_valid[s] && dut.q_ready[s]) begin
        if (expect_queue[s].size() == 0) begin
          fail($sformatf("slice %0d took a quad that was never accepted", s));
        end else begin
          quad_t expected;
          expected = expect_queue[s].pop_front();
          if (dut.q_tile[s] !== expected.tile || dut.q_quad[s] !== expected.quad ||
              dut.q_mask[s] !== expected.tag || dut.q_data[s][32 * 17 +: 32] !== (expected.tag ^ 17)) begin
            fail($sformatf("slice %0d got tile %0d quad %0d, expected tile %0d quad %0d tag %0d",
                           s, dut.q_tile[s], dut.q_quad[s], expected.tile, expected.quad, expected.tag));
          end
          quads_delivered++;
          if (cycle[0]) take_odd[s] = 1'b1;
          else take_even[s] = 1'b1;
        end
      end
    end
  end

  // OFFER MONITOR
  // Each cycle a slice must be offered the oldest quad accepted for it and not yet taken, including one
  // accepted at the edge that starts the cycle, so a late or a skipped offer fails.
  logic offer_check_on = 1'b0;
  int   offers_checked = 0;

  always @(negedge clk) begin
    if (offer_check_on) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (dut.q_valid[s] !== (expect_queue[s].size() > 0)) begin
          fail($sformatf("slice %0d: q_valid %b with %0d quads waiting", s, dut.q_valid[s], expect_queue[s].size()));
        end else if (expect_queue[s].size() > 0) begin
          quad_t head;
          logic data_ok;
          head = expect_queue[s][0];
          data_ok = 1'b1;
          for (int w = 0; w < QUAD_DATA_W / 32; w++) begin
            if (dut.q_data[s][w * 32 +: 32] !== (head.tag ^ w)) data_ok = 1'b0;
          end
          if (dut.q_tile[s] !== head.tile || dut.q_quad[s] !== head.quad || dut.q_mask[s] !== head.tag || !data_ok) begin
            fail($sformatf("slice %0d offered tile %0d quad %0d mask %0h, expected the oldest: tile %0d quad %0d tag %0h",
                           s, dut.q_tile[s], dut.q_quad[s], dut.q_mask[s], head.tile, head.quad, head.tag));
          end
          offers_checked++;
        end
      end
    end
  end

  // L2 MODEL
  typedef logic [L2_W-1:0] beat_t;
  beat_t   stored [int][$];
  beat_t   packet [SLICE_COUNT][$];
  beat_t   response_queue [$];
  logic [1:0] response_slice_queue [$];
  int      request_credits_out = 0;
  int      response_credits = 0;
  int      returns_pending [$];
  int      evict_packets = 0;
  int      fills_to_l2 = 0;
  int      fill_beats_sent = 0;
  int      evict_beats_checked = 0;

  // Answers that each slice's FILL requests are owed, in request order: cleared or sent to L2.
  typedef struct packed {
    logic              cleared;
    logic [TILE_W-1:0] tile;
  } answer_t;

  answer_t answer_queue [SLICE_COUNT][$];
  beat_t   rx_expect [SLICE_COUNT][$];
  int      cleared_answers = 0;
  int      l2_answers = 0;
  int      l2_answers_by_slice [SLICE_COUNT] = '{0, 0, 0, 0};
  logic    measure_requests = 1'b0;
  int      rx_beats_checked = 0;

  always @(posedge clk) begin
    l2_req_credit <= 1'b0;
    l2_rsp_valid <= 1'b0;
    // The link's outputs have no value before the reset reaches their registers, four edges in.
    if (!l2_link_up || cycle < 5) begin
      request_credits_out = 0;
      response_credits = 0;
      response_queue.delete();
      response_slice_queue.delete();
      returns_pending.delete();
      for (int s = 0; s < SLICE_COUNT; s++) begin
        packet[s].delete();
        answer_queue[s].delete();
        rx_expect[s].delete();
      end
    end else begin
      if (l2_rsp_credit) response_credits++;
      if (response_credits > 1) fail("more than one response credit outstanding");

      if (l2_req_valid) begin
        if (request_credits_out == 0) fail("request beat without a credit");
        request_credits_out--;
        returns_pending.push_back(3);
        if (l2_req_kind == KIND_EVICT) begin
          // The stand-in slices number their evict beats and repeat the tile in the data.
          if (l2_req_data[511 -: TILE_W] !== l2_req_tile || int'(l2_req_data[498 -: 8]) != packet[l2_req_slice].size()) begin
            fail($sformatf("slice %0d evict beat of tile %0d holds tile %0d beat %0d, expected beat %0d",
                           l2_req_slice, l2_req_tile, l2_req_data[511 -: TILE_W], l2_req_data[498 -: 8],
                           packet[l2_req_slice].size()));
          end
          evict_beats_checked++;
          packet[l2_req_slice].push_back(l2_req_data);
          if (l2_req_last) begin
            stored[int'(l2_req_tile)] = packet[l2_req_slice];
            packet[l2_req_slice].delete();
            evict_packets++;
          end
        end else if (l2_req_kind == KIND_FILL) begin
          fills_to_l2++;
          if (answer_queue[l2_req_slice].size() == 0) begin
            fail($sformatf("fill of tile %0d for slice %0d reached L2 unasked", l2_req_tile, l2_req_slice));
          end else begin
            answer_t answer;
            answer = answer_queue[l2_req_slice].pop_front();
            if (answer.cleared || answer.tile !== l2_req_tile) begin
              fail($sformatf("slice %0d: fill of tile %0d reached L2, expected %s of tile %0d", l2_req_slice,
                             l2_req_tile, answer.cleared ? "rx_cleared" : "a fill", answer.tile));
            end
            l2_answers++;
            if (measure_requests) l2_answers_by_slice[l2_req_slice]++;
          end
          if (!stored.exists(int'(l2_req_tile))) begin
            fail($sformatf("fill of tile %0d, which L2 never stored, reached L2", l2_req_tile));
          end else begin
            for (int b = 0; b < 20 && b < stored[int'(l2_req_tile)].size(); b++) begin
              response_queue.push_back(stored[int'(l2_req_tile)][b]);
              response_slice_queue.push_back(l2_req_slice);
            end
          end
        end
      end

      // Each used credit comes back three cycles later, and the link starts with twelve.
      for (int i = 0; i < returns_pending.size(); i++) returns_pending[i]--;
      if (returns_pending.size() > 0 && returns_pending[0] <= 0) begin
        void'(returns_pending.pop_front());
        l2_req_credit <= 1'b1;
        request_credits_out++;
      end else if (request_credits_out + returns_pending.size() < 12) begin
        l2_req_credit <= 1'b1;
        request_credits_out++;
      end

      if (response_credits > 0 && response_queue.size() > 0) begin
        response_credits--;
        l2_rsp_valid <= 1'b1;
        l2_rsp_data <= response_queue[0];
        l2_rsp_slice <= response_slice_queue[0];
        rx_expect[response_slice_queue[0]].push_back(response_queue[0]);
        void'(response_queue.pop_front());
        void'(response_slice_queue.pop_front());
        fill_beats_sent++;
      end
    end
  end

  // REQUEST PORT MONITOR
  // Round-robin: while a slice waits with a beat, no other slice is served twice.
  logic [SLICE_COUNT-1:0] served_while_waiting [SLICE_COUNT];
  logic [SLICE_COUNT-1:0] evict_started = '0;
  logic [SLICE_COUNT-1:0] in_evict = '0;
  bit      evicted_tile [int];
  int      request_beats = 0;
  int      busy_cycles = 0;
  int      busy_beats = 0;
  int      fairness_checked = 0;

  always @(posedge clk) begin
    automatic logic [SLICE_COUNT-1:0] taken = dut.tx_valid & dut.tx_ready;
    if (!l2_link_up || cycle < 5) begin
      evicted_tile.delete();
      in_evict = '0;
      for (int r = 0; r < SLICE_COUNT; r++) served_while_waiting[r] = '0;
    end else begin
      if ($countones(taken) > 1) fail($sformatf("two request beats taken in one cycle: %b", taken));
      request_beats += $countones(taken);
      if (measure_requests && $countones(dut.tx_valid) > 1) begin
        busy_cycles++;
        busy_beats += $countones(taken);
      end
      for (int r = 0; r < SLICE_COUNT; r++) begin
        if (dut.tx_valid[r] && !taken[r]) begin
          if ((served_while_waiting[r] & taken) != '0) begin
            fail($sformatf("slice %0d served twice while slice %0d waited", $clog2(int'(taken)), r));
          end
          if (taken != '0) fairness_checked++;
          served_while_waiting[r] |= taken;
        end else begin
          served_while_waiting[r] = '0;
        end
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (taken[s] && dut.tx_kind[s] == KIND_EVICT && !in_evict[s]) begin
          evicted_tile[int'(dut.tx_tile[s])] = 1'b1;
        end
        if (taken[s] && dut.tx_kind[s] == KIND_EVICT) begin
          in_evict[s] = !dut.tx_last[s];
        end
        if (taken[s] && dut.tx_kind[s] == KIND_FILL) begin
          answer_t answer;
          answer.cleared = !evicted_tile.exists(int'(dut.tx_tile[s]));
          answer.tile = dut.tx_tile[s];
          answer_queue[s].push_back(answer);
        end
      end
    end
  end

  // FILL ANSWER AND RESPONSE MONITOR
  // Every beat a slice takes is the next one L2 sent for it, and each take returns one response
  // credit in the following cycle.
  logic    rsp_take_before = 1'b0;
  int      rsp_credits_seen = 0;

  always @(posedge clk) begin
    automatic logic [SLICE_COUNT-1:0] rx_taken = dut.rx_valid & dut.rx_ready;
    if (!l2_link_up || cycle < 5) begin
      rsp_take_before = 1'b0;
      rsp_credits_seen = 0;
    end else begin
      if (l2_rsp_credit) rsp_credits_seen++;
      if (rsp_take_before && !l2_rsp_credit) fail("no response credit in the cycle after a slice took a beat");
      if (!rsp_take_before && l2_rsp_credit && rsp_credits_seen > 1) fail("response credit without a beat taken");
      if ($countones(rx_taken) > 1) fail($sformatf("two slices took one response beat: %b", rx_taken));
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (rx_taken[s]) begin
          beat_t seen;
          seen = s[0] ? dut.rx_data_east : dut.rx_data_west;
          if (rx_expect[s].size() == 0) begin
            fail($sformatf("slice %0d took a response beat that L2 never sent it", s));
          end else if (seen !== rx_expect[s].pop_front()) begin
            fail($sformatf("slice %0d took a response beat with the wrong data", s));
          end else begin
            rx_beats_checked++;
          end
        end
        if (dut.rx_cleared[s]) begin
          if (answer_queue[s].size() == 0 || !answer_queue[s][0].cleared) begin
            fail($sformatf("slice %0d got rx_cleared without a fill of a cleared tile", s));
          end else begin
            void'(answer_queue[s].pop_front());
            cleared_answers++;
          end
        end
      end
      rsp_take_before = |rx_taken;
    end
  end

  // SEQUENCE
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_pattern(input int count, input int link0_slices [4], input int link1_slices [4],
                              input int tiles_per_slice, inout int tag);
    for (int n = 0; n < count; n++) begin
      for (int l = 0; l < 2; l++) begin
        int slice = (l == 0) ? link0_slices[n % 4] : link1_slices[n % 4];
        int tile_index = (n / 4 + l) % tiles_per_slice;
        quad_t q;
        q.tile = TILE_W'({5'd0, slice[1], 6'(tile_index), slice[0]});
        q.quad = QUAD_W'(n);
        q.tag = tag;
        tag++;
        send_queue[l].push_back(q);
      end
    end
  endtask

  task automatic drain_exports();
    int guard = 0;
    while ((send_queue[0].size() > 0 || send_queue[1].size() > 0 || quads_delivered != quads_accepted) && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 20000) fail("exports did not drain");
  endtask

  initial begin
    automatic int tag = 1;
    int init_cycles;
    int start_cycle;
    int start_accepted;
    int start_delivered;
    int rate;
    automatic int spread0 [4] = '{0, 1, 2, 3};
    automatic int spread1 [4] = '{2, 3, 0, 1};
    automatic int crossed1 [4] = '{1, 0, 3, 2};
    automatic int single0 [4] = '{0, 0, 0, 0};
    logic [31:0] value;
    logic error;

    // RESET
    repeat (6) @(posedge clk);
    if (exp_ready !== 2'b00 || l2_link_up !== 1'b0) fail("ports open during core reset");
    // PREADY is known low only once the reset has passed the APB synchronizer, three pclk edges in.
    repeat (3) @(posedge pclk);
    #1;
    if (apb_pready !== 1'b0) fail("PREADY high during APB reset");
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    apb_expect(1'b0, 12'h000, 0, 32'h000000F1, 1'b0);
    apb_expect(1'b0, 12'h004, 0, 32'h00000000, 1'b0);
    apb_expect(1'b0, 12'h010, 0, 0, 1'b1);
    apb_expect(1'b1, 12'h008, 1, 0, 1'b1);

    monitor_on = 1'b1;
    offer_check_on = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    init_cycles = 0;
    while (exp_ready !== 2'b11 && init_cycles < 1000) begin
      @(posedge clk);
      init_cycles++;
      if (l2_link_up && exp_ready === 2'b00 && init_cycles > 300) fail("link up without export ready");
    end
    $display("FIGURE init_cycles %0d", init_cycles);
    if ($isunknown({exp_ready, l2_req_valid, l2_req_slice, l2_req_kind, l2_req_tile, l2_req_last,
                    l2_rsp_credit, l2_link_up, dep_out_valid, apb_pready, apb_pslverr, apb_prdata})) begin
      fail("a control output is unknown after reset");
    end
    if (init_cycles < 256 || init_cycles > 270) fail($sformatf("initialisation took %0d cycles", init_cycles));
    if (!l2_link_up) fail("l2_link_up low after initialisation");

    // REGISTERS
    // Core ready reaches STATUS through a two-flop synchronizer on pclk.
    repeat (3) @(posedge pclk);
    apb_expect(1'b0, 12'h004, 0, 32'h00000001, 1'b0);
    apb_expect(1'b1, 12'h00C, 32'hCAFE0123, 0, 1'b0);
    apb_expect(1'b0, 12'h00C, 0, 32'hCAFE0123, 1'b0);
    $display("FIGURE apb_core_read_wait_states %0d", apb_waited);
    apb_expect(1'b1, 12'h004, 1, 0, 1'b1);
    apb_expect(1'b1, 12'h010, 1, 0, 1'b1);
    apb_expect(1'b0, 12'h02C, 0, 0, 1'b1);
    apb_expect(1'b0, 12'h001, 0, 0, 1'b1);
    apb_expect(1'b0, 12'h010, 0, 32'd0, 1'b0);
    apb_expect(1'b1, 12'h000, 32'h000000F1, 0, 1'b0);

    // STEERING AND THROUGHPUT
    // Warm the slices' tiles first so that the measured run has no misses.
    send_pattern(16, spread0, spread1, 2, tag);
    drain_exports();
    send_pattern(400, spread0, spread1, 2, tag);
    wait_cycles(20);
    start_cycle = int'(cycle);
    start_accepted = quads_accepted;
    wait_cycles(300);
    rate = (quads_accepted - start_accepted) * 1000 / (int'(cycle) - start_cycle);
    $display("FIGURE quads_per_kcycle_spread %0d", rate);
    if (rate < 1980) fail("spread pattern below two quads per cycle");
    drain_exports();
    send_pattern(400, spread0, crossed1, 2, tag);
    wait_cycles(20);
    start_cycle = int'(cycle);
    start_accepted = quads_accepted;
    wait_cycles(300);
    rate = (quads_accepted - start_accepted) * 1000 / (int'(cycle) - start_cycle);
    $display("FIGURE quads_per_kcycle_crossed %0d", rate);
    if (rate < 1980) fail("crossed pattern below two quads per cycle");
    drain_exports();
    // All four slices enabled in one cycle take their first quads together and share a phase.
    apb_expect(1'b1, 12'h000, 32'h00000001, 0, 1'b0);
    send_pattern(400, spread0, spread1, 2, tag);
    wait_cycles(40);
    apb_expect(1'b1, 12'h000, 32'h000000F1, 0, 1'b0);
    wait_cycles(20);
    start_cycle = int'(cycle);
    start_accepted = quads_accepted;
    take_even = '0;
    take_odd = '0;
    wait_cycles(300);
    if (take_even != 4'hF || take_odd != 4'h0) begin
      if (take_odd != 4'hF || take_even != 4'h0) fail($sformatf("slices not in one phase: even %b odd %b", take_even, take_odd));
    end
    rate = (quads_accepted - start_accepted) * 1000 / (int'(cycle) - start_cycle);
    $display("FIGURE quads_per_kcycle_one_phase %0d", rate);
    if (rate < 1980) fail("one phase pattern below two quads per cycle");
    drain_exports();

    // Both links send to one slice at each edge, first at the full rate and then to slice 0 alone, so
    // quads that arrived together wait behind older ones and the pool fills.
    send_pattern(40, spread0, spread0, 2, tag);
    drain_exports();
    send_pattern(24, single0, single0, 2, tag);
    drain_exports();

    // One disabled slice holds its quads in the pool while the other slices keep taking theirs.
    apb_expect(1'b1, 12'h000, 32'h000000B1, 0, 1'b0);
    wait_cycles(10);
    start_delivered = quads_delivered;
    send_pattern(12, spread0, crossed1, 2, tag);
    wait_cycles(60);
    // Link 0 stops with its three entries holding quads for slice 2, and its twelfth quad unsent.
    if (expect_queue[2].size() != 6 || quads_delivered - start_delivered != 17 ||
        send_queue[0].size() != 1 || send_queue[1].size() != 0) begin
      fail($sformatf("slice 2 disabled: %0d taken, %0d waiting for it, %0d and %0d unsent; expected 17, 6, 1 and 0",
                     quads_delivered - start_delivered, expect_queue[2].size(), send_queue[0].size(), send_queue[1].size()));
    end
    apb_expect(1'b1, 12'h000, 32'h000000F1, 0, 1'b0);
    drain_exports();
    exports_random_stall = 1'b1;
    send_pattern(100, spread0, crossed1, 3, tag);
    drain_exports();
    exports_random_stall = 1'b0;

    // EVICT AND FILL
    // Seventeen tiles on slice 0 push the first one out, dirty, and the next quad on it fills from L2.
    for (int t = 0; t < 17; t++) begin
      quad_t q;
      q.tile = TILE_W'({5'd0, 1'b0, 6'(t + 8), 1'b0});
      q.quad = 4'd0;
      q.tag = tag++;
      send_queue[0].push_back(q);
      drain_exports();
      wait_cycles(60);
    end
    begin
      quad_t q;
      q.tile = TILE_W'({5'd0, 1'b0, 6'd8, 1'b0});
      q.quad = 4'd1;
      q.tag = tag++;
      send_queue[0].push_back(q);
      drain_exports();
      wait_cycles(200);
    end
    if (evict_packets == 0) fail("no evict packet reached L2");
    if (fills_to_l2 == 0) fail("no fill of a stored tile reached L2");
    $display("FIGURE evict_packets %0d fills_to_l2 %0d fill_beats %0d", evict_packets, fills_to_l2, fill_beats_sent);

    // Eighteen new tiles on every slice fill each table from cleared tiles and then evict at once on
    // all four; the first pattern tiles, evicted by then, come back as fills from L2.
    start_cycle = int'(cycle);
    start_accepted = request_beats;
    measure_requests = 1'b1;
    for (int t = 0; t < 18; t++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        quad_t q;
        q.tile = TILE_W'({5'd2, s[1], 6'(t), s[0]});
        q.quad = 4'd2;
        q.tag = tag++;
        send_queue[s / 2].push_back(q);
      end
    end
    for (int t = 0; t < 3; t++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        quad_t q;
        q.tile = TILE_W'({5'd0, s[1], 6'(t), s[0]});
        q.quad = 4'd3;
        q.tag = tag++;
        send_queue[s / 2].push_back(q);
      end
    end
    drain_exports();
    wait_cycles(400);
    measure_requests = 1'b0;
    rate = busy_beats * 1000 / (busy_cycles > 0 ? busy_cycles : 1);
    $display("FIGURE request_beats %0d in %0d cycles; %0d beats in %0d cycles with two or more slices waiting (%0d per kcycle)",
             request_beats - start_accepted, int'(cycle) - start_cycle, busy_beats, busy_cycles, rate);
    if (busy_cycles < 200) fail("too few cycles with several slices requesting");
    if (rate < 900) fail("request beats below 0.9 per cycle with several slices waiting");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (answer_queue[s].size() != 0) fail($sformatf("slice %0d has %0d fills unanswered", s, answer_queue[s].size()));
      if (rx_expect[s].size() != 0) fail($sformatf("slice %0d has %0d response beats not taken", s, rx_expect[s].size()));
    end
    $display("FIGURE fills_from_l2_by_slice %0d %0d %0d %0d", l2_answers_by_slice[0], l2_answers_by_slice[1],
             l2_answers_by_slice[2], l2_answers_by_slice[3]);
    $display("FIGURE cleared_answers %0d l2_answers %0d rx_beats_checked %0d evict_beats_checked %0d fairness_checked %0d",
             cleared_answers, l2_answers, rx_beats_checked, evict_beats_checked, fairness_checked);
    if (l2_answers_by_slice[0] == 0 || l2_answers_by_slice[1] == 0 || l2_answers_by_slice[2] == 0 ||
        l2_answers_by_slice[3] == 0) begin
      fail("a slice had no fill from L2 with the others");
    end
    if (cleared_answers < 60 || rx_beats_checked < 200 || fairness_checked < 500) begin
      fail("too few fill answers, response beats or fairness cases checked");
    end

    // FLUSH
    apb_expect(1'b1, 12'h008, 1, 0, 1'b0);
    value = 1;
    for (int poll = 0; poll < 100 && value[0]; poll++) begin
      apb_access(1'b0, 12'h008, 0, value, error);
    end
    if (value[0]) fail("flush did not finish");
    $display("FIGURE evict_packets_after_flush %0d", evict_packets);

    // COUNTERS
    apb_access(1'b0, 12'h010, 0, value, error);
    if (value != 32'(quads_delivered)) fail($sformatf("QUADS %0d, expected %0d", value, quads_delivered));

    // APB RESET IN A HANDSHAKE
    // The access in flight is abandoned, and the first access after the reset sees the core unchanged.
    fork
      apb_access(1'b0, 12'h00C, 0, value, error);
      begin
        repeat (3) @(posedge pclk);
        presetn = 1'b0;
      end
    join_any
    wait (presetn == 1'b0);
    disable fork;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge pclk);
    if (apb_pready !== 1'b0) fail("PREADY high during APB reset");
    presetn = 1'b1;
    apb_access(1'b0, 12'h00C, 0, value, error);
    if (error || value !== 32'hCAFE0123) fail($sformatf("CLEAR_COLOR after an APB reset: %08h error %b", value, error));
    apb_expect(1'b0, 12'h000, 0, 32'h000000F1, 1'b0);

    // CORE RESET IN TRAFFIC
    send_pattern(40, spread0, spread1, 2, tag);
    wait_cycles(10);
    @(negedge clk);
    offer_check_on = 1'b0;
    rst_n = 1'b0;
    // Two synchronizer edges, then the ready registers clear one edge ahead of the pool.
    repeat (3) @(posedge clk);
    #0.1;
    if (exp_ready !== 2'b00 || l2_link_up !== 1'b0) fail("export ready or link up high three edges after rst_n fell");
    // Core ready may still be high on pclk, so this access can start a handshake that then fails.
    apb_access(1'b0, 12'h010, 0, value, error);
    if (!error) fail("counter read in core reset completed without PSLVERR");
    repeat (4) @(posedge pclk);
    apb_expect(1'b0, 12'h010, 0, 0, 1'b1);
    for (int s = 0; s < SLICE_COUNT; s++) expect_queue[s].delete();
    send_queue[0].delete();
    send_queue[1].delete();
    quads_delivered = quads_accepted;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(300);
    apb_expect(1'b0, 12'h010, 0, 32'd0, 1'b0);

    $display("FIGURE offers_checked %0d", offers_checked);
    if (offers_checked < 1000) fail("too few offers checked");
    $display("FIGURE depth_beats_checked %0d", depth_checked);
    if (depth_checked < 100) fail("too few depth beats checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "smoke bench failed");
    end
    $finish;
  end

endmodule
