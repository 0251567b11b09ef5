// Self-checking top-level testbench of Peel-FRC, written from the specification.
module peel_frc_tb;
  import frc_pkg::*;
  import frc_tb_pkg::*;
  import frc_ref_pkg::*;
  import frc_l2_pkg::*;
  import frc_export_pkg::*;

  // REGISTER MAP
  localparam logic [APB_ADDR_W-1:0] CTRL = 12'h000;
  localparam logic [APB_ADDR_W-1:0] STATUS = 12'h004;
  localparam logic [APB_ADDR_W-1:0] FLUSH = 12'h008;
  localparam logic [APB_ADDR_W-1:0] CLEAR_COLOR = 12'h00C;
  localparam logic [APB_ADDR_W-1:0] QUADS = 12'h010;
  localparam logic [APB_ADDR_W-1:0] HITS = 12'h014;
  localparam logic [APB_ADDR_W-1:0] MISSES = 12'h018;
  localparam logic [APB_ADDR_W-1:0] EVICTIONS = 12'h01C;
  localparam logic [APB_ADDR_W-1:0] FILLS = 12'h020;
  localparam logic [APB_ADDR_W-1:0] EXPANSIONS = 12'h024;
  localparam logic [APB_ADDR_W-1:0] SPILL_STALLS = 12'h028;
  localparam logic [APB_DATA_W-1:0] CTRL_RESET = 32'h0000_00F1;

  localparam int PALETTE4 = 0;
  localparam int PALETTE6 = 1;
  localparam int NOISY = 2;

  localparam int MASK_FULL = 0;
  localparam int MASK_SAMPLES = 1;
  localparam int MASK_PIXELS = 2;

  typedef logic [COLOR_W-1:0] color_t;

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

  // The APB clock's offset keeps its edges off the core clock's at 1.11 ns.
  initial begin
    #3.137;
    forever #5.0 pclk = ~pclk;
  end

  // DESIGN
  logic                   exp0_valid = 1'b0;
  logic                   exp0_ready;
  logic [QUAD_DATA_W-1:0] exp0_data = '0;
  logic [TILE_W-1:0]      exp0_tile = '0;
  logic [QUAD_W-1:0]      exp0_quad = '0;
  logic [MASK_W-1:0]      exp0_mask = '0;
  logic                   exp1_valid = 1'b0;
  logic                   exp1_ready;
  logic [QUAD_DATA_W-1:0] exp1_data = '0;
  logic [TILE_W-1:0]      exp1_tile = '0;
  logic [QUAD_W-1:0]      exp1_quad = '0;
  logic [MASK_W-1:0]      exp1_mask = '0;
  logic                   l2_req_valid;
  logic [L2_W-1:0]        l2_req_data;
  logic [1:0]             l2_req_slice;
  logic [KIND_W-1:0]      l2_req_kind;
  logic [TILE_W-1:0]      l2_req_tile;
  logic                   l2_req_last;
  logic                   l2_req_credit = 1'b0;
  logic                   l2_rsp_valid = 1'b0;
  logic [L2_W-1:0]        l2_rsp_data = '0;
  logic [1:0]             l2_rsp_slice = '0;
  logic                   l2_rsp_credit;
  logic                   l2_link_up;
  logic                   dep_in_valid = 1'b0;
  logic [DEP_W-1:0]       dep_in_data = '0;
  logic                   dep_out_valid;
  logic [DEP_W-1:0]       dep_out_data;
  logic [APB_ADDR_W-1:0]  apb_paddr;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [APB_DATA_W-1:0]  apb_pwdata;
  logic [APB_DATA_W-1:0]  apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [ALL_CHAINS-1:0]  scan_in = '0;
  logic [ALL_CHAINS-1:0]  scan_out;

  peel_frc dut (.*);

  frc_apb_bfm u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // BENCH STATE
  frc_ref_model   reference = new();
  frc_l2_model    l2 = new(reference);
  frc_export_link link0 = new(0);
  frc_export_link link1 = new(1);

  string  test = "workload";
  int     seed = 1;
  longint max_cycles = 200000;
  longint quads_since_reset = 0;
  longint reset_fall_edge = 0;                // edges numbered by the falling edge before them
  longint reset_rise_edge = -1;
  bit     link_rise_seen = 1'b0;
  logic [APB_DATA_W-1:0] ctrl_value = CTRL_RESET;   // last CTRL written without error
  bit     checks_on = 1'b0;                   // outputs are judged once the first reset has acted
  bit     measuring = 1'b0;
  longint idle_link_cycles = 0;
  longint depth_checked = 0;
  logic [DEP_W:0] depth_history [$];
  logic [DEP_W-1:0] depth_held;
  bit     depth_held_valid = 1'b0;
  color_t palette [int][$];
  int     style_of [int];
  bit     link_watch = 1'b0;                  // count request beats and the cycles they span
  longint link_first = -1;
  longint link_last = -1;
  longint link_beats = 0;

  // CYCLE STEP
  // Runs at every falling edge of clk: outputs are those after edge n-1, drives are for edge n.
  always @(negedge clk) begin
    cycle++;
    depth_step();
    if (checks_on)
      l2_step();
    reset_step();
    export_step();
    u_apb.core_ready = l2_link_up === 1'b1 && rst_n === 1'b1;
    if (cycle > max_cycles) begin
      error_print_limit = errors + 2;
      fail($sformatf("watchdog: %0d cycles without the test finishing; %0d and %0d quads waiting on the links, last taken at cycles %0d and %0d, exp ready %b%b, L2 has %0d jobs, %0d request credits out, %0d response credits, last L2 activity at cycle %0d",
                     max_cycles, link0.queue.size() + link0.valid, link1.queue.size() + link1.valid,
                     link0.last_accept_cycle, link1.last_accept_cycle, exp1_ready, exp0_ready,
                     l2.pending_jobs(), l2.credits_out, l2.response_credits, l2.last_activity));
      finish_run();
    end
  end

  function automatic void depth_step();
    logic [DEP_W:0] expected;
    logic [DEP_W-1:0] data;
    if (depth_history.size() == 3) begin
      expected = depth_history.pop_front();
      // Data is compared only with its valid: the stages hold their data while valid is low.
      if (dep_out_valid !== expected[DEP_W] || (expected[DEP_W] && dep_out_data !== expected[DEP_W-1:0])) begin
        fail($sformatf("depth-return bus: dep_out sampled at edge %0d is valid %b data %h..., dep_in at edge %0d was valid %b data %h...",
                       cycle, dep_out_valid, dep_out_data[63:0], cycle - 3, expected[DEP_W], expected[63:0]));
      end
      if (!expected[DEP_W] && depth_held_valid && dep_out_data !== depth_held)
        fail($sformatf("depth-return bus: dep_out_data changed to %h... without dep_out_valid", dep_out_data[63:0]));
      if (expected[DEP_W]) begin
        depth_held = expected[DEP_W-1:0];
        depth_held_valid = 1'b1;
      end
      depth_checked++;
    end
    for (int i = 0; i < DEP_W / 32; i++) data[i * 32 +: 32] = $urandom();
    dep_in_valid = ($urandom_range(3) != 0);
    dep_in_data = data;
    depth_history.push_back({dep_in_valid, dep_in_data});
  endfunction

  function automatic void l2_step();
    logic credit;
    logic valid;
    beat_t data;
    logic [1:0] slice;
    l2.step(l2_link_up, l2_req_valid, l2_req_data, l2_req_slice, l2_req_kind, l2_req_tile,
            l2_req_last, l2_rsp_credit, credit, valid, data, slice);
    if (link_watch && l2_link_up === 1'b1 && l2_req_valid === 1'b1) begin
      if (link_first < 0) link_first = cycle;
      link_last = cycle;
      link_beats++;
    end
    l2_req_credit = credit;
    l2_rsp_valid = valid;
    l2_rsp_data = valid ? data : l2_rsp_data;
    l2_rsp_slice = slice;
  endfunction

  // Resets: with rst_n first sampled low at edge k (R1), the port flops clear at k+2 (R3) and the rest at k+3 (R4).
  // A quad taken at R3 is lost with the core state, so the reference restarts after that edge.
  function automatic void reset_step();
    if (cycle == reset_fall_edge + 3) begin
      reference.reset(0);
      quads_since_reset = 0;
      checks_on = 1'b1;
    end
    if (trace && cycle >= reset_fall_edge && cycle <= reset_fall_edge + 5)
      note($sformatf("reset edge %0d: ready %b%b link up %b", reset_fall_edge, exp1_ready, exp0_ready, l2_link_up));

    // Closed from the cycle after R3 to the cycle after D259
    if (cycle >= reset_fall_edge + 3 && (reset_rise_edge < reset_fall_edge || cycle <= reset_rise_edge + 259)) begin
      if (exp0_ready !== 1'b0 || exp1_ready !== 1'b0)
        fail($sformatf("export ready is %b%b %0d cycles after rst_n was first sampled low (low from the cycle after R3), or inside tile-state initialisation",
                       exp1_ready, exp0_ready, cycle - reset_fall_edge));
      if (l2_link_up !== 1'b0)
        fail($sformatf("l2_link_up is %b %0d cycles after rst_n was first sampled low (low from the cycle after R3), or inside tile-state initialisation",
                       l2_link_up, cycle - reset_fall_edge));
    end

    // Open in the cycle after D260
    if (reset_rise_edge > reset_fall_edge && !link_rise_seen && l2_link_up === 1'b1) begin
      link_rise_seen = 1'b1;
      if (cycle != reset_rise_edge + 260)
        fail($sformatf("l2_link_up rose in the cycle after D%0d of the core reset, expected after D260", cycle - reset_rise_edge));
      if (ctrl_value[0] && (exp0_ready !== 1'b1 || exp1_ready !== 1'b1))
        fail($sformatf("export ready is %b%b when l2_link_up rises with the pool empty and the block enabled, both expected high",
                       exp1_ready, exp0_ready));
    end
  endfunction

  function automatic void export_step();
    bit taken0;
    bit taken1;
    bit valid0;
    bit valid1;
    quad_t current0;
    quad_t current1;
    taken0 = link0.step(exp0_ready, valid0, current0);
    taken1 = link1.step(exp1_ready, valid1, current1);
    exp0_valid = valid0;
    {exp0_tile, exp0_quad, exp0_mask, exp0_data} = current0;
    exp1_valid = valid1;
    {exp1_tile, exp1_quad, exp1_mask, exp1_data} = current1;
    if (trace && (taken0 || taken1))
      note($sformatf("taken%s%s", taken0 ? $sformatf(" link 0 tile %0d quad %0d mask %08h", current0.tile, current0.quad, current0.mask) : "",
                     taken1 ? $sformatf(" link 1 tile %0d quad %0d mask %08h", current1.tile, current1.quad, current1.mask) : ""));
    if (taken0) begin
      reference.apply(current0);
      quads_since_reset++;
    end
    if (taken1) begin
      reference.apply(current1);
      quads_since_reset++;
    end
    if (measuring && (!valid0 || !valid1))
      idle_link_cycles++;
  endfunction

  // RESET DRIVERS
  // rst_n changes between a falling edge and the next rising edge, at a random point.
  task automatic core_reset_assert();
    @(negedge clk);
    #0.01;
    reset_fall_edge = cycle;
    #(0.01 + (period_ns / 2.0 - 0.05) * $urandom_range(1000) / 1000.0);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #0.01;
    reset_rise_edge = cycle;
    link_rise_seen = 1'b0;
    #(0.01 + (period_ns / 2.0 - 0.05) * $urandom_range(1000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(negedge clk);
    core_reset_release();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link_up();
    int waited = 0;
    while (l2_link_up !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail("l2_link_up did not rise within 2000 cycles of the core reset's end");
        finish_run();
      end
    end
  endtask

  // APB
  task automatic apb_read(logic [APB_ADDR_W-1:0] address, output logic [APB_DATA_W-1:0] data,
                          output logic error);
    int waits;
    u_apb.access(1'b0, address, '0, data, error, waits);
  endtask

  task automatic apb_write(logic [APB_ADDR_W-1:0] address, logic [APB_DATA_W-1:0] data,
                           output logic error);
    logic [APB_DATA_W-1:0] unused;
    int waits;
    u_apb.access(1'b1, address, data, unused, error, waits);
    if (address == CTRL && error === 1'b0) ctrl_value = data & CTRL_RESET;
  endtask

  task automatic apb_expect_read(logic [APB_ADDR_W-1:0] address, logic [APB_DATA_W-1:0] expected, string name);
    logic [APB_DATA_W-1:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("APB read of %s: expected %08h without PSLVERR, seen %08h PSLVERR %b", name, expected, data, error));
  endtask

  task automatic apb_write_ok(logic [APB_ADDR_W-1:0] address, logic [APB_DATA_W-1:0] data, string name);
    logic error;
    apb_write(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB write of %08h to %s completed with PSLVERR %b", data, name, error));
  endtask

  task automatic apb_read_ok(logic [APB_ADDR_W-1:0] address, output logic [APB_DATA_W-1:0] data, input string name);
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("APB read of %s completed with PSLVERR %b", name, error));
  endtask

  // START AND FINISH
  task automatic start_block(color_t clear_color);
    logic [APB_DATA_W-1:0] data;
    int polls = 0;
    fork
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        repeat (10) @(negedge clk);
        core_reset_release();
      end
    join
    wait_link_up();
    do begin
      apb_read_ok(STATUS, data, "STATUS");
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) fail("STATUS core ready never rose");
    if (clear_color != 0) apb_write_ok(CLEAR_COLOR, clear_color, "CLEAR_COLOR");
    reference.clear_color = clear_color;
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH NOTE depth-return beats checked %0d, quads accepted %0d, L2 request beats %0d",
             depth_checked, link0.accepted + link1.accepted, l2.total_request_beats);
    if (depth_checked == 0) fail("the depth-return bus was never checked");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  endtask

  // QUAD MAKING
  function automatic color_t pick_color(int tile, int style, color_t previous, bit has_previous);
    // Odd entries differ from the even ones in one bit, so an inexact compare shows.
    if (!palette.exists(tile))
      for (int i = 0; i < 3; i++) begin
        color_t color = $urandom();
        palette[tile].push_back(color);
        palette[tile].push_back(color ^ (32'h1 << $urandom_range(31)));
      end
    case (style)
      PALETTE4: return palette[tile][$urandom_range(3)];
      PALETTE6: return palette[tile][$urandom_range(5)];
      default: begin
        int draw = $urandom_range(7);
        if (has_previous && draw < 2) return previous;
        if (has_previous && draw == 2) return previous ^ (32'h1 << $urandom_range(31));
        return $urandom();
      end
    endcase
  endfunction

  function automatic logic [MASK_W-1:0] make_mask(int kind);
    logic [MASK_W-1:0] mask;
    case (kind)
      MASK_FULL:    mask = '1;
      MASK_SAMPLES: mask = $urandom();
      default: for (int p = 0; p < PIXELS; p++) mask[p * SAMPLES +: SAMPLES] = $urandom_range(1) ? 8'hFF : 8'h00;
    endcase
    if (mask == 0) mask[$urandom_range(MASK_W - 1)] = 1'b1;
    return mask;
  endfunction

  function automatic quad_t make_quad(int tile, int quad, int mask_kind);
    quad_t q;
    color_t color = 0;
    int style = style_of.exists(tile) ? style_of[tile] : PALETTE4;
    q.tile = tile;
    q.quad = quad;
    q.mask = make_mask(mask_kind);
    for (int i = 0; i < MASK_W; i++) begin
      color = pick_color(tile, style, color, i % SAMPLES != 0);
      q.data[i * COLOR_W +: COLOR_W] = color;
    end
    return q;
  endfunction

  // Quad whose four pixels each hold eight distinct colors
  function automatic quad_t noisy_quad(int tile, int quad);
    quad_t q;
    q.tile = tile;
    q.quad = quad;
    q.mask = '1;
    for (int i = 0; i < MASK_W; i++) q.data[i * COLOR_W +: COLOR_W] = {i[7:0], 24'($urandom())};
    return q;
  endfunction

  // Quad whose pixels each hold at most the given count of distinct colors
  function automatic quad_t plain_quad(int tile, int quad, int colors);
    quad_t q;
    color_t palette_local [4];
    foreach (palette_local[i]) palette_local[i] = $urandom();
    q.tile = tile;
    q.quad = quad;
    q.mask = '1;
    for (int i = 0; i < MASK_W; i++) q.data[i * COLOR_W +: COLOR_W] = palette_local[$urandom_range(colors - 1)];
    return q;
  endfunction

  function automatic void pick_tiles(int slice, int count, int style_weights [3], ref int tiles [$]);
    int used [int];
    tiles.delete();
    while (tiles.size() < count) begin
      int index = $urandom_range(2047);
      int tile = tile_of(slice, index);
      int draw = $urandom_range(style_weights[0] + style_weights[1] + style_weights[2] - 1);
      if (used.exists(index)) continue;
      used[index] = 1;
      tiles.push_back(tile);
      style_of[tile] = draw < style_weights[0] ? PALETTE4 : draw < style_weights[0] + style_weights[1] ? PALETTE6 : NOISY;
    end
  endfunction

  // QUIESCENCE, FLUSH AND CHECKS
  task automatic wait_quiet(int quiet_cycles = 300);
    longint start = cycle;
    while (!(link0.empty() && link1.empty())) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail("export links never drained");
        finish_run();
      end
    end
    while (!l2.idle() || cycle - l2.last_activity < quiet_cycles
           || cycle - link0.last_accept_cycle < quiet_cycles || cycle - link1.last_accept_cycle < quiet_cycles) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail("L2 traffic never ended after the export links drained");
        finish_run();
      end
    end
  endtask

  // As wait_quiet, while link 0 holds a quad that cannot be taken
  task automatic wait_quiet_except_link0(int quiet_cycles = 300);
    longint start = cycle;
    while (!link1.empty() || !l2.idle() || cycle - l2.last_activity < quiet_cycles
           || cycle - link0.last_accept_cycle < quiet_cycles || cycle - link1.last_accept_cycle < quiet_cycles) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail("L2 or link 1 traffic never ended");
        finish_run();
      end
    end
  endtask

  task automatic flush(output longint busy_polls);
    logic [APB_DATA_W-1:0] data;
    int polls = 0;
    busy_polls = 0;
    apb_write_ok(FLUSH, 32'h1, "FLUSH");
    do begin
      apb_read_ok(FLUSH, data, "FLUSH");
      polls++;
      if (data[0] === 1'b1) busy_polls++;
    end while (data[0] !== 1'b0 && polls < 5000);
    if (data[0] !== 1'b0) begin
      fail("flush busy never cleared");
      finish_run();
    end
  endtask

  task automatic check_counters();
    logic [APB_DATA_W-1:0] quads;
    logic [APB_DATA_W-1:0] hits;
    logic [APB_DATA_W-1:0] misses;
    logic [APB_DATA_W-1:0] evictions;
    logic [APB_DATA_W-1:0] fills;
    logic [APB_DATA_W-1:0] expansions;
    logic [APB_DATA_W-1:0] stalls;
    apb_read_ok(QUADS, quads, "QUADS");
    apb_read_ok(HITS, hits, "HITS");
    apb_read_ok(MISSES, misses, "MISSES");
    apb_read_ok(EVICTIONS, evictions, "EVICTIONS");
    apb_read_ok(FILLS, fills, "FILLS");
    apb_read_ok(EXPANSIONS, expansions, "EXPANSIONS");
    apb_read_ok(SPILL_STALLS, stalls, "SPILL_STALLS");
    note($sformatf("counters: quads %0d hits %0d misses %0d evictions %0d fills %0d expansions %0d spill stalls %0d",
                   quads, hits, misses, evictions, fills, expansions, stalls));
    if (quads !== 32'(quads_since_reset))
      fail($sformatf("QUADS is %0d, the bench counted %0d quads accepted since the core reset", quads, quads_since_reset));
    if (hits + misses !== quads)
      fail($sformatf("HITS %0d plus MISSES %0d is not QUADS %0d", hits, misses, quads));
    if (fills !== misses)
      fail($sformatf("FILLS %0d differs from MISSES %0d", fills, misses));
    if (evictions !== 32'(l2.evicts))
      fail($sformatf("EVICTIONS is %0d, L2 received %0d EVICT packets", evictions, l2.evicts));
    if (fills < l2.fills + reference.tiles.size())
      fail($sformatf("FILLS %0d is below L2's %0d FILL requests plus %0d tiles first written since the reset",
                     fills, l2.fills, reference.tiles.size()));
    if (expansions !== 32'(reference.expansions))
      fail($sformatf("EXPANSIONS is %0d, the reference expanded %0d pixels", expansions, reference.expansions));
  endtask

  task automatic flush_and_check(string where);
    longint busy_polls;
    longint none [int];
    int tiles;
    wait_quiet();
    flush(busy_polls);
    wait_cycles(20);
    if (!l2.idle()) fail($sformatf("%s: L2 still receiving after flush busy cleared", where));
    tiles = l2.check_contents(1'b1, none);
    note($sformatf("%s: %0d tiles checked in L2 against %0d quads; expansions %0d", where, tiles,
                   reference.quads, reference.expansions));
    check_counters();
  endtask

  // TESTS
  // TRAFFIC
  int traffic_tiles [SLICE_COUNT][$];
  int hot_tiles = 8;
  bit feeding = 1'b0;

  function automatic void choose_traffic_tiles(int per_slice, int style_weights [3]);
    int used [int];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      traffic_tiles[s].delete();
      used.delete();
      while (traffic_tiles[s].size() < per_slice) begin
        int index = $urandom_range(2047);
        int tile = tile_of(s, index);
        int draw = $urandom_range(style_weights[0] + style_weights[1] + style_weights[2] - 1);
        if (used.exists(index)) continue;
        used[index] = 1;
        traffic_tiles[s].push_back(tile);
        style_of[tile] = draw < style_weights[0] ? PALETTE4
                       : draw < style_weights[0] + style_weights[1] ? PALETTE6 : NOISY;
      end
    end
  endfunction

  function automatic void feed_one(frc_export_link link);
    int s = $urandom_range(SLICE_COUNT - 1);
    int count = traffic_tiles[s].size();
    int tile = ($urandom_range(99) < 85) ? traffic_tiles[s][$urandom_range(hot_tiles - 1)]
                                         : traffic_tiles[s][$urandom_range(count - 1)];
    int gap = ($urandom_range(9) == 0) ? $urandom_range(12, 1) : 0;
    link.push(make_quad(tile, $urandom_range(QUADS_PER_TILE - 1), $urandom_range(2)), gap);
  endfunction

  task automatic feeder();
    while (feeding) begin
      if (link0.queue.size() < 4) feed_one(link0);
      if (link1.queue.size() < 4) feed_one(link1);
      @(posedge clk);
    end
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    link0.flush_queue();
    link1.flush_queue();
  endtask

  function automatic frc_export_link link_of(int slice);
    return (slice % 2) ? link1 : link0;
  endfunction

  task automatic send(frc_export_link link, quad_t q);
    link.push(q);
  endtask

  task automatic drain_links();
    while (!(link0.empty() && link1.empty())) @(posedge clk);
  endtask

  // The pool is empty once QUADS, counting the quads that the slices took, reaches the quads the links gave.
  task automatic wait_pool_empty();
    logic [APB_DATA_W-1:0] quads;
    int polls = 0;
    drain_links();
    do begin
      apb_read_ok(QUADS, quads, "QUADS");
      polls++;
    end while (quads !== 32'(quads_since_reset) && polls < 1000);
    if (quads !== 32'(quads_since_reset))
      fail($sformatf("QUADS stays at %0d, the links gave %0d quads since the core reset", quads, quads_since_reset));
  endtask

  // Restart from a core reset alone, with the clear color back at its reset value.
  task automatic restart_core();
    logic [APB_DATA_W-1:0] data;
    int polls = 0;
    core_reset(4 + $urandom_range(4));
    wait_link_up();
    do begin
      apb_read_ok(STATUS, data, "STATUS");
      polls++;
    end while (data[0] !== 1'b1 && polls < 100);
    if (data[0] !== 1'b1) fail("STATUS core ready did not return after a core reset");
    reference.clear_color = 0;
  endtask

  function automatic int log_mark();
    return l2.log.size();
  endfunction

  // Finds a request of the slice after mark; returns its position or -1.
  function automatic int log_find(int mark, int slice, logic [1:0] kind, int tile);
    for (int i = mark; i < l2.log.size(); i++)
      if (l2.log[i].slice == slice && l2.log[i].kind == kind && (tile < 0 || l2.log[i].tile == tile)) return i;
    return -1;
  endfunction

  function automatic int log_count(int mark, int slice, logic [1:0] kind);
    int count = 0;
    for (int i = mark; i < l2.log.size(); i++)
      if (l2.log[i].slice == slice && l2.log[i].kind == kind) count++;
    return count;
  endfunction

  // WORKLOAD
  task automatic workload_phase(int pattern, int window, output real rate);
    const int partner [4] = '{1, 0, 3, 2};
    longint start_cycle;
    longint start_count;
    for (int i = 0; i < window + 600; i++) begin
      int slice0 = pattern == 0 ? i % 4 : i % 2;
      int slice1 = pattern == 0 ? partner[i % 4] : 2 + i % 2;
      int kind0 = $urandom_range(3);
      int kind1 = $urandom_range(3);
      link0.push(make_quad(traffic_tiles[slice0][$urandom_range(15)], $urandom_range(15), kind0 > 2 ? 0 : kind0));
      link1.push(make_quad(traffic_tiles[slice1][$urandom_range(15)], $urandom_range(15), kind1 > 2 ? 0 : kind1));
    end
    wait_cycles(200);
    start_cycle = cycle;
    start_count = link0.accepted + link1.accepted;
    idle_link_cycles = 0;
    measuring = 1'b1;
    wait_cycles(window);
    measuring = 1'b0;
    rate = 1000.0 * real'(link0.accepted + link1.accepted - start_count) / real'(cycle - start_cycle);
    if (idle_link_cycles != 0)
      fail($sformatf("workload pattern %0d: a link was idle in %0d cycles of the window", pattern, idle_link_cycles));
    note($sformatf("workload pattern %0d: %0d quads in %0d cycles", pattern,
                   link0.accepted + link1.accepted - start_count, cycle - start_cycle));
    wait_quiet(100);
  endtask

  task automatic test_workload();
    int weights [3] = '{1, 0, 0};
    int window = 2500;
    real interleaved;
    real paired;
    real worst;
    start_block($urandom());
    choose_traffic_tiles(RESIDENT_TILES, weights);

    // Make every tile resident with full-mask quads, so no pixel ever holds more than four colors
    for (int t = 0; t < RESIDENT_TILES; t++)
      for (int q = 0; q < QUADS_PER_TILE; q++)
        for (int s = 0; s < SLICE_COUNT; s++)
          link_of(s).push(make_quad(traffic_tiles[s][t], q, MASK_FULL));
    wait_quiet(100);

    workload_phase(0, window, interleaved);
    workload_phase(1, window, paired);
    worst = interleaved < paired ? interleaved : paired;
    $display("FIGURE quads_per_kcycle %0d", int'($floor(worst)));
    $display("FIGURE quads_per_kcycle_interleaved %0d", int'($floor(interleaved)));
    $display("FIGURE quads_per_kcycle_paired %0d", int'($floor(paired)));
    if (worst < 1980.0)
      fail($sformatf("throughput %0.1f quads per 1,000 cycles is below the limit of 1,980", worst));
    if (reference.expansions != 0)
      fail("the workload expanded a pixel, so its throughput is not the steady-state figure");

    // The flush evicts sixteen dirty tiles from every slice with request credits always granted. The link
    // takes one beat per cycle, idle only in the cycle after each packet's first beat; the floor of three
    // beats in four cycles leaves room for the slices' own beat rate.
    link_watch = 1'b1;
    link_first = -1;
    link_beats = 0;
    flush_and_check("workload");
    link_watch = 1'b0;
    note($sformatf("workload flush: %0d request beats in %0d cycles", link_beats, link_last - link_first + 1));
    if (link_beats < 64 * (FRAG_BEATS + PTR_BEATS))
      fail($sformatf("workload flush: %0d request beats, expected at least %0d", link_beats, 64 * (FRAG_BEATS + PTR_BEATS)));
    else if (4 * link_beats < 3 * (link_last - link_first + 1))
      fail($sformatf("workload flush: %0d request beats took %0d cycles, below three beats in four cycles",
                     link_beats, link_last - link_first + 1));
  endtask

  // RANDOM
  task automatic test_random();
    int weights [3] = '{5, 3, 1};
    int quads = 800;
    void'($value$plusargs("quads=%d", quads));
    start_block($urandom());
    l2.latency_max = $urandom_range(60, 10);
    l2.credit_percent = $urandom_range(100, 40);
    l2.credit_limit = $urandom_range(31, 4);
    l2.interleave = $urandom_range(1);
    note($sformatf("L2 latency up to %0d, credit chance %0d%%, buffer %0d, interleave %0d",
                   l2.latency_max, l2.credit_percent, l2.credit_limit, l2.interleave));
    hot_tiles = 10;
    choose_traffic_tiles(22, weights);
    for (int i = 0; i < quads; i++) begin
      feed_one(link0);
      feed_one(link1);
    end
    fork
      drain_links();
      begin
        logic [APB_DATA_W-1:0] ctrl;
        int slice = $urandom_range(3);
        wait_cycles($urandom_range(2000, 500));
        apb_write_ok(CTRL, CTRL_RESET & ~(32'h10 << slice), "CTRL");
        wait_cycles($urandom_range(400, 100));
        apb_write_ok(CTRL, CTRL_RESET, "CTRL");
        wait_cycles($urandom_range(1000, 200));
        apb_write_ok(CTRL, CTRL_RESET & ~32'h1, "CTRL");
        wait_cycles($urandom_range(300, 50));
        apb_write_ok(CTRL, CTRL_RESET, "CTRL");
        apb_read_ok(CTRL, ctrl, "CTRL");
      end
    join
    flush_and_check("random");
    if (l2.fills == 0 || l2.fill_spills == 0 || l2.evicts == 0 || reference.expansions == 0)
      fail($sformatf("random traffic reached too little: %0d L2 fills, %0d spill fills, %0d evictions, %0d expansions",
                     l2.fills, l2.fill_spills, l2.evicts, reference.expansions));
  endtask

  // L2 STRESS
  task automatic stress_round(int tiles_per_slice);
    for (int t = 0; t < tiles_per_slice; t++)
      for (int s = 0; s < SLICE_COUNT; s++)
        link_of(s).push(noisy_quad(traffic_tiles[s][t], $urandom_range(15)));
    wait_quiet(100);
  endtask

  task automatic test_l2stress();
    int weights [3] = '{0, 0, 1};
    int full_fills = 0;
    longint sent;
    start_block(0);
    choose_traffic_tiles(20, weights);

    // Full rate: every tile fully expanded, then each revisited
    for (int t = 0; t < 20; t++)
      for (int q = 0; q < QUADS_PER_TILE; q++)
        for (int s = 0; s < SLICE_COUNT; s++)
          link_of(s).push(noisy_quad(traffic_tiles[s][t], q));
    wait_quiet(100);
    stress_round(20);

    // Request credits starved
    l2.credit_limit = 2;
    l2.credit_percent = 10;
    stress_round(2);

    // L2 buffer full most of the time, slow and ordered responses
    l2.credit_limit = 31;
    l2.credit_percent = 100;
    l2.drain_percent = 3;
    l2.latency_max = 100;
    l2.interleave = 1'b0;
    stress_round(6);
    l2.drain_percent = 100;
    l2.latency_max = 0;
    l2.interleave = 1'b1;
    stress_round(8);

    foreach (l2.log[i])
      if (l2.log[i].kind == KIND_FILL_SPILL && l2.log[i].count == 32) full_fills++;
    note($sformatf("fills of fully expanded tiles: %0d, response beats %0d", full_fills, l2.response_beats));
    if (full_fills == 0) fail("no fill of a fully expanded tile was made");
    if (l2.response_credits != 1 || !l2.idle())
      fail($sformatf("a response beat was lost: L2 holds %0d response credits after all beats, expected 1", l2.response_credits));
    flush_and_check("l2stress");
  endtask

  // DIRECTED CASES
  function automatic quad_t mixed_quad(int tile, int quad, logic [PIXELS-1:0] noisy_pixels);
    quad_t noisy = noisy_quad(tile, quad);
    quad_t plain = plain_quad(tile, quad, 2);
    for (int p = 0; p < PIXELS; p++)
      if (noisy_pixels[p]) plain.data[p * PIXEL_DATA_W +: PIXEL_DATA_W] = noisy.data[p * PIXEL_DATA_W +: PIXEL_DATA_W];
    return plain;
  endfunction

  function automatic quad_t solid_quad(int tile, int quad, color_t color, logic [MASK_W-1:0] mask);
    quad_t q;
    q.tile = tile;
    q.quad = quad;
    q.mask = mask;
    for (int i = 0; i < MASK_W; i++) q.data[i * COLOR_W +: COLOR_W] = color;
    return q;
  endfunction

  // Two links, one tile and quad: the younger quad must land last.
  task automatic case_order();
    int x = tile_of(1, 5);
    int x2 = tile_of(1, 6);
    int t = tile_of(1, 7);
    int other = tile_of(0, 9);
    int mark;
    send(link0, plain_quad(x, 0, 2));
    send(link0, plain_quad(x2, 0, 2));
    for (int i = 0; i < RESIDENT_TILES; i++) send(link0, plain_quad(tile_of(1, 20 + i), 0, 2));
    wait_quiet();
    l2.latency_min = 300;
    l2.latency_max = 300;
    mark = log_mark();

    // Z on link 1 a few cycles after Y on link 0
    link0.push(plain_quad(x, 1, 2));
    link0.push(solid_quad(t, 5, 32'hFF0000FF, '1));
    link1.push(solid_quad(t, 5, 32'h0000FFFF, 32'h0F0F_0F0F), 3);
    wait_quiet();

    // Y and Z on the same edge: link 0 is older
    link0.push(plain_quad(x2, 1, 2));
    link0.push(solid_quad(t, 6, 32'hFF0000FF, '1));
    link1.push(solid_quad(other, 0, 32'h00FF00FF, '1));
    link1.push(solid_quad(t, 6, 32'h0000FFFF, 32'h3C3C_3C3C));
    wait_quiet();
    l2.latency_min = 0;
    l2.latency_max = 0;
    if (log_find(mark, 1, KIND_FILL, x) < 0 || log_find(mark, 1, KIND_FILL, x2) < 0)
      fail("order case: slice 1 was not kept busy by a fill from L2, so the case did not arise");
    flush_and_check("order of two links");
  endtask

  // Fill of a tile with six expanded pixels while fifteen resident tiles own every spill row.
  task automatic case_spill_full_at_fill();
    int t = tile_of(0, 100);
    int mark;
    send(link0, noisy_quad(t, 0));
    send(link0, mixed_quad(t, 1, 4'b0011));
    for (int i = 1; i <= 14; i++) send(link0, noisy_quad(tile_of(0, 100 + i), 0));
    send(link0, noisy_quad(tile_of(0, 115), 0));
    send(link0, noisy_quad(tile_of(0, 115), 1));
    wait_quiet();
    if (log_find(0, 0, KIND_EVICT, t) < 0)
      fail("spill-full case: tile T was not evicted for spill rows while the others took them");
    mark = log_mark();
    send(link0, plain_quad(t, 5, 2));
    wait_quiet();
    begin
      int fill = log_find(mark, 0, KIND_FILL, t);
      int spill = log_find(mark, 0, KIND_FILL_SPILL, t);
      if (fill < 0 || spill < fill)
        fail("spill-full case: no FILL then FILL_SPILL of tile T");
      else if (l2.log[spill].count != 3)
        fail($sformatf("spill-full case: FILL_SPILL asked %0d beats, expected 3", l2.log[spill].count));
      else if (log_count(fill, 0, KIND_EVICT) < 2)
        fail("spill-full case: fewer than two spill owners evicted before the spill beats");
    end
    flush_and_check("spill full at fill");
  endtask

  // Tile A owns 60 spill rows and B 4; a quad of A expands with a quad of B right behind it.
  task automatic case_spill_victim();
    int a = tile_of(2, 200);
    int b = tile_of(2, 201);
    int mark;
    for (int q = 0; q < 15; q++) send(link0, noisy_quad(a, q));
    send(link0, noisy_quad(b, 0));
    wait_quiet();
    mark = log_mark();
    send(link0, mixed_quad(a, 15, 4'b0001));
    send(link0, plain_quad(b, 3, 2));
    wait_quiet();
    if (log_find(mark, 2, KIND_EVICT, b) < 0)
      fail("spill victim case: tile B was not evicted for the expanding quad of A");
    if (log_find(mark, 2, KIND_FILL_SPILL, b) < 0)
      fail("spill victim case: tile B was not filled back with its spill beats");
    flush_and_check("spill victim with a younger quad");
  endtask

  // Free-slot rule: a slot is free when no uncovered sample points to it and no covered sample matches it.
  task automatic case_free_slot();
    int c = tile_of(3, 300);
    color_t a = 32'hA0A0A0A0;
    color_t b = 32'hB0B0B0B0;
    color_t d = 32'hD0D0D0D0;
    color_t e = 32'hE0E0E0E0;
    color_t f = 32'hF0F0F0F0;
    color_t g = 32'h10101010;
    color_t h = 32'h20202020;
    color_t k = 32'hC0C0C0C0;
    color_t base [8] = '{a, a, b, b, k, k, d, d};
    quad_t q;
    longint earlier;
    for (int n = 0; n < 2; n++) begin
      q.tile = c;
      q.quad = n;
      q.mask = '1;
      for (int p = 0; p < PIXELS; p++)
        for (int s = 0; s < SAMPLES; s++) q.data[(p * SAMPLES + s) * COLOR_W +: COLOR_W] = base[s];
      send(link0, q);
    end
    drain_links();
    earlier = reference.expansions;

    q = '0;
    q.tile = c;
    q.quad = 0;
    q.mask = {8'h0F, 8'h0F, 8'h03, 8'h03};
    q.data[0 * PIXEL_DATA_W +: 64] = {e, e};                  // slot of a freed: no expansion
    q.data[1 * PIXEL_DATA_W +: 64] = {e, a};                  // a still matched: expands
    q.data[2 * PIXEL_DATA_W +: 128] = {a, e, e, b};           // five colors: expands
    q.data[3 * PIXEL_DATA_W +: 128] = {f, e, f, e};           // two slots freed: no expansion
    send(link0, q);

    q = '0;
    q.tile = c;
    q.quad = 1;
    q.mask = {8'hC0, 8'hFF, 8'h03, 8'h0F};
    q.data[0 * PIXEL_DATA_W +: 128] = {a, a, b, b};           // colors swapped: no expansion
    q.data[1 * PIXEL_DATA_W +: 64] = {f, e};                  // one slot free, two new colors: expands
    q.data[2 * PIXEL_DATA_W +: 256] = {h, h, g, g, f, f, e, e};  // every slot free: no expansion
    q.data[3 * PIXEL_DATA_W + 6 * COLOR_W +: 64] = {a, a};    // d freed, a reused: no expansion
    send(link0, q);
    drain_links();
    if (reference.expansions - earlier != 3)
      fail($sformatf("free-slot case: the reference expands %0d pixels, the case was built for 3", reference.expansions - earlier));
    flush_and_check("free-slot rule");
  endtask

  // A miss that needs every spill row while an older quad of the owner is still in the pipeline.
  task automatic case_miss_behind_owner();
    int b = tile_of(1, 400);
    int a = tile_of(1, 401);
    int mark;
    for (int q = 0; q < QUADS_PER_TILE; q++) send(link0, noisy_quad(b, q));
    wait_quiet();
    send(link0, noisy_quad(a, 0));
    send(link0, noisy_quad(a, 1));
    wait_quiet();
    mark = log_mark();
    send(link0, noisy_quad(a, 2));
    send(link0, plain_quad(b, 7, 2));
    wait_quiet();
    begin
      int spill = log_find(mark, 1, KIND_FILL_SPILL, b);
      if (spill < 0 || l2.log[spill].count != 32)
        fail("miss behind owner case: tile B was not filled back with 32 spill beats");
      if (log_find(mark, 1, KIND_EVICT, a) < 0)
        fail("miss behind owner case: tile A was not evicted to make room");
    end
    send(link0, plain_quad(a, 9, 2));
    flush_and_check("miss behind an owner's quad");
  endtask

  task automatic accept_span(frc_export_link link, longint first, longint last, output longint span);
    longint start;
    while (link.accepted < first) @(posedge clk);
    start = link.last_accept_cycle;
    while (link.accepted < last) @(posedge clk);
    span = link.last_accept_cycle - start;
  endtask

  // Spill work of an expanded pixel takes one frozen cycle when its row needs no read in P4. Engine 0's
  // pixels (0 and 2) are fully covered and engine 1's partly, so each pair costs as much as two full ones.
  task automatic case_spill_timing();
    const logic [MASK_W-1:0] masks [3] = '{32'hFFFF_FFFF, 32'h3CFF_3CFF, 32'h3C3C_3C3C};
    const string names [3] = '{"all full", "engine 1 partly covered", "all partly covered"};
    for (int pass = 0; pass < 2; pass++) begin
      int slices [2] = '{pass, pass + 2};
      int tiles [2];
      longint span [2][3];
      for (int k = 0; k < 2; k++) begin
        tiles[k] = tile_of(slices[k], 700);
        for (int q = 0; q < 8; q++) send(k ? link1 : link0, noisy_quad(tiles[k], q));
      end
      wait_quiet();
      for (int m = 0; m < 3; m++) begin
        longint base0 = link0.accepted;
        longint base1 = link1.accepted;
        longint span0;
        longint span1;
        for (int i = 0; i < 48; i++)
          for (int k = 0; k < 2; k++) begin
            quad_t q = noisy_quad(tiles[k], i % 8);
            q.mask = masks[m];
            send(k ? link1 : link0, q);
          end
        fork
          accept_span(link0, base0 + 8, base0 + 40, span0);
          accept_span(link1, base1 + 8, base1 + 40, span1);
        join
        span[0][m] = span0;
        span[1][m] = span1;
        wait_quiet();
      end
      for (int k = 0; k < 2; k++) begin
        note($sformatf("spill timing, slice %0d: 32 quads taken in %0d cycles %s, %0d %s, %0d %s", slices[k],
                       span[k][0], names[0], span[k][1], names[1], span[k][2], names[2]));
        if (span[k][1] > span[k][0] + 4 || span[k][1] < span[k][0] - 4)
          fail($sformatf("spill timing, slice %0d: 32 quads with %s took %0d cycles, with %s %0d; one write cycle per expanded pixel expected in both",
                         slices[k], names[1], span[k][1], names[0], span[k][0]));
      end
    end
    flush_and_check("spill timing");
  endtask

  // The spill reserve evicts the least recently used owner of spill rows. Each slice holds seven tiles in
  // slots 0 to 6, in the order of their first quads: X owns rows 0 to 11, A (slot 5) row 12 and Y rows 13
  // to 60, and the four others own none. The oldest tile, N in slot 2, owns none and A is the oldest owner,
  // so Y's next quad must evict A alone.
  task automatic case_reserve_victim();
    const int slot_tile [7] = '{600, 601, 602, 603, 604, 605, 606};   // X, P, N, P, P, A, Y
    int mark;
    logic [APB_DATA_W-1:0] stalls_start;
    logic [APB_DATA_W-1:0] stalls_end;
    apb_read_ok(SPILL_STALLS, stalls_start, "SPILL_STALLS");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      frc_export_link link = link_of(s);
      for (int q = 0; q < 3; q++) send(link, noisy_quad(tile_of(s, slot_tile[0]), q));
      for (int k = 1; k <= 4; k++) send(link, plain_quad(tile_of(s, slot_tile[k]), 0, 2));
      send(link, mixed_quad(tile_of(s, slot_tile[5]), 0, 4'b0001));
      send(link, plain_quad(tile_of(s, slot_tile[0]), 5, 2));
      send(link, plain_quad(tile_of(s, slot_tile[1]), 5, 2));
      for (int q = 0; q < 12; q++) send(link, noisy_quad(tile_of(s, slot_tile[6]), q));
    end
    wait_quiet();
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), noisy_quad(tile_of(s, slot_tile[6]), 12));
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++)
      if (log_count(mark, s, KIND_EVICT) != 1 || log_find(mark, s, KIND_EVICT, tile_of(s, slot_tile[5])) < 0)
        fail($sformatf("reserve victim case, slice %0d: %0d EVICT packets for the quad of Y, expected one, of tile A",
                       s, log_count(mark, s, KIND_EVICT)));
    apb_read_ok(SPILL_STALLS, stalls_end, "SPILL_STALLS");
    if (stalls_end - stalls_start != SLICE_COUNT)
      fail($sformatf("reserve victim case: SPILL_STALLS rose by %0d, expected one per slice", stalls_end - stalls_start));
    flush_and_check("spill reserve victim");
  endtask

  // Victim order of misses with every slot valid. Each slice fills slots 0 to 15 in order and then touches every
  // tile except those of slots 0 and 4, so the next two misses must evict the tile of slot 0 and then that of slot 4.
  task automatic case_lru_victim();
    int mark;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int k = 0; k < RESIDENT_TILES; k++) send(link_of(s), plain_quad(tile_of(s, 500 + k), 0, 2));
      for (int k = 1; k < RESIDENT_TILES; k++)
        if (k != 4) send(link_of(s), plain_quad(tile_of(s, 500 + k), 1, 2));
    end
    wait_quiet();
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(link_of(s), plain_quad(tile_of(s, 500 + RESIDENT_TILES), 0, 2));
      send(link_of(s), plain_quad(tile_of(s, 501 + RESIDENT_TILES), 0, 2));
    end
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      int first = log_find(mark, s, KIND_EVICT, tile_of(s, 500));
      int second = log_find(mark, s, KIND_EVICT, tile_of(s, 504));
      if (log_count(mark, s, KIND_EVICT) != 2 || first < 0 || second < first)
        fail($sformatf("LRU victim case, slice %0d: %0d EVICT packets for two new tiles, expected two, of the tiles of slots 0 and 4 in that order",
                       s, log_count(mark, s, KIND_EVICT)));
    end
    flush_and_check("LRU victim");
  endtask

  // The reserve's victim among sixteen valid slots. X (slot 0) owns rows 0 to 35, A (slot 6) row 36 alone and
  // Y (slot 15) rows 37 to 60; the other tiles own none. N (slot 14) is older than every owner and A is the
  // oldest owner, so Y's seventh quad must evict A alone.
  task automatic case_reserve_owner();
    int mark;
    logic [APB_DATA_W-1:0] stalls_start;
    logic [APB_DATA_W-1:0] stalls_end;
    apb_read_ok(SPILL_STALLS, stalls_start, "SPILL_STALLS");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      frc_export_link link = link_of(s);
      for (int q = 0; q < 9; q++) send(link, noisy_quad(tile_of(s, 800), q));
      for (int k = 1; k <= 5; k++) send(link, plain_quad(tile_of(s, 800 + k), 0, 2));
      send(link, mixed_quad(tile_of(s, 806), 0, 4'b0001));
      for (int k = 7; k <= 14; k++) send(link, plain_quad(tile_of(s, 800 + k), 0, 2));
      send(link, plain_quad(tile_of(s, 806), 5, 2));
      send(link, plain_quad(tile_of(s, 800), 9, 2));
      for (int q = 0; q < 6; q++) send(link, noisy_quad(tile_of(s, 815), q));
    end
    wait_quiet();
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), noisy_quad(tile_of(s, 815), 6));
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++)
      if (log_count(mark, s, KIND_EVICT) != 1 || log_find(mark, s, KIND_EVICT, tile_of(s, 806)) < 0)
        fail($sformatf("reserve owner case, slice %0d: %0d EVICT packets for the seventh quad of Y, expected one, of tile A",
                       s, log_count(mark, s, KIND_EVICT)));
    apb_read_ok(SPILL_STALLS, stalls_end, "SPILL_STALLS");
    if (stalls_end - stalls_start != SLICE_COUNT)
      fail($sformatf("reserve owner case: SPILL_STALLS rose by %0d, expected one per slice", stalls_end - stalls_start));
    flush_and_check("spill reserve owner");
  endtask

  // Request log as text, with the tiles named as in the case below
  string tile_name [int];

  function automatic string request_text(logic [1:0] kind, int tile, int count);
    string kind_text = kind == KIND_EVICT ? "EVICT" : kind == KIND_FILL ? "FILL" : kind == KIND_FILL_SPILL ? "FILL_SPILL" : "?";
    string tile_text = tile_name.exists(tile) ? tile_name[tile] : $sformatf("%0d", tile);
    return kind == KIND_FILL ? $sformatf(" %s %s", kind_text, tile_text) : $sformatf(" %s %s %0d", kind_text, tile_text, count);
  endfunction

  // Requests of one slice after mark; an EVICT shows its spill beats, a FILL_SPILL the beats it asked for.
  function automatic string log_sequence(int mark, int slice);
    string text = "";
    for (int i = mark; i < l2.log.size(); i++)
      if (l2.log[i].slice == slice) text = {text, request_text(l2.log[i].kind, l2.log[i].tile, l2.log[i].count)};
    return text;
  endfunction

  task automatic expect_sequence(string step, int mark, int slice, string expected);
    string seen = log_sequence(mark, slice);
    if (seen != expected)
      fail($sformatf("lone quad case, %s, slice %0d: requests%s, expected%s", step, slice, seen, expected));
  endtask

  // The tile's EVICT packet in L2 must hold every quad the tile has been given.
  task automatic expect_stored_whole(string step, int tile);
    if (!l2.stored.exists(tile))
      fail($sformatf("lone quad case, %s: L2 holds no packet of tile %s", step, tile_name[tile]));
    else if (l2.stored[tile].index != reference.count(tile))
      fail($sformatf("lone quad case, %s: the EVICT packet of tile %s holds its first %0d quads of %0d", step,
                     tile_name[tile], l2.stored[tile].index, reference.count(tile)));
  endtask

  task automatic expect_stall_rise(string step, logic [APB_DATA_W-1:0] earlier, int expected,
                                   output logic [APB_DATA_W-1:0] later);
    apb_read_ok(SPILL_STALLS, later, "SPILL_STALLS");
    if (later - earlier != expected)
      fail($sformatf("lone quad case, %s: SPILL_STALLS rose by %0d, expected %0d", step, later - earlier, expected));
  endtask

  // In every slice D, C and B own a spill row each and A owns 61, so no row is free. A's next quad expands its
  // last three pixels and follows right behind the quad that took the last rows. The reserve must wait for that
  // quad to finish, evict C, B and D in LRU order (not slot order) while no request credit is granted, and then
  // let the quad proceed. A quad of N then evicts A through the reserve. The fills that bring B, D, C and A back
  // are checked through the packets that evict them again. Last, a clean A is dropped by the reserve without
  // traffic.
  task automatic case_lone_quad();
    int n [SLICE_COUNT];
    int d [SLICE_COUNT];
    int c [SLICE_COUNT];
    int b [SLICE_COUNT];
    int a [SLICE_COUNT];
    int mark;
    longint start;
    longint beats;
    longint stalled_at;
    longint stalled_beats;
    longint busy_polls;
    logic [APB_DATA_W-1:0] stalls [7];
    for (int s = 0; s < SLICE_COUNT; s++) begin
      n[s] = tile_of(s, 900);
      d[s] = tile_of(s, 901);
      c[s] = tile_of(s, 902);
      b[s] = tile_of(s, 903);
      a[s] = tile_of(s, 904);
      tile_name[n[s]] = "N";
      tile_name[d[s]] = "D";
      tile_name[c[s]] = "C";
      tile_name[b[s]] = "B";
      tile_name[a[s]] = "A";
    end
    apb_read_ok(SPILL_STALLS, stalls[0], "SPILL_STALLS");

    // Slots N, D, C, B, A; LRU order N, C, B, D, A; A at 57 rows and 4 free
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      frc_export_link link = link_of(s);
      send(link, plain_quad(n[s], 0, 2));
      send(link, mixed_quad(d[s], 0, 4'b0001));
      send(link, mixed_quad(c[s], 0, 4'b0010));
      send(link, mixed_quad(b[s], 0, 4'b0100));
      send(link, plain_quad(d[s], 3, 2));
      for (int q = 0; q < 14; q++) send(link, noisy_quad(a[s], q));
      send(link, mixed_quad(a[s], 14, 4'b0001));
    end
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++) expect_sequence("while building 60 owned rows", mark, s, "");

    // Quad 15 takes the last four rows; the lone quad follows it at once, with no request credit granted
    mark = log_mark();
    beats = l2.total_request_beats;
    l2.credit_percent = 0;
    start = cycle;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(link_of(s), noisy_quad(a[s], 15));
      send(link_of(s), noisy_quad(a[s], 14));
    end
    while (!(l2.credits_out == 0 && cycle - l2.last_activity > 200) && cycle - start < 5000) @(posedge clk);
    stalled_at = cycle;
    stalled_beats = l2.total_request_beats - beats;
    if (stalled_beats >= SLICE_COUNT * 3 * (FRAG_BEATS + PTR_BEATS + 1))
      fail("lone quad case: every reserve eviction finished before the request credits ran out");
    wait_cycles(200);
    l2.credit_percent = 100;
    wait_quiet();
    note($sformatf("lone quad case: with credits withheld the link stopped after %0d request beats, %0d cycles after the quads were offered; reserve evictions done after %0d cycles",
                   stalled_beats, stalled_at - start, l2.last_activity - start));
    for (int s = 0; s < SLICE_COUNT; s++) begin
      expect_sequence("lone quad of A at 61 rows", mark, s, {request_text(KIND_EVICT, c[s], 1),
                      request_text(KIND_EVICT, b[s], 1), request_text(KIND_EVICT, d[s], 1)});
      expect_stored_whole("after the reserve evictions", c[s]);
      expect_stored_whole("after the reserve evictions", b[s]);
      expect_stored_whole("after the reserve evictions", d[s]);
    end
    if (l2.total_request_beats - beats != SLICE_COUNT * 3 * (FRAG_BEATS + PTR_BEATS + 1))
      fail($sformatf("lone quad case: %0d request beats for the reserve evictions, expected %0d",
                     l2.total_request_beats - beats, SLICE_COUNT * 3 * (FRAG_BEATS + PTR_BEATS + 1)));
    expect_stall_rise("lone quad of A at 61 rows", stalls[0], 3 * SLICE_COUNT, stalls[1]);

    // A now owns all 64 rows. A quad of N must evict A through the reserve, with all of A's spill rows.
    mark = log_mark();
    start = cycle;
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), solid_quad(n[s], 0, 32'h5A5A_0000 + s, 32'h00FF_00FF));
    wait_quiet();
    note($sformatf("lone quad case: eviction of A for a quad of N done %0d cycles after the quad was offered",
                   l2.last_activity - start));
    for (int s = 0; s < SLICE_COUNT; s++) begin
      expect_sequence("quad of N with A at 64 rows", mark, s, request_text(KIND_EVICT, a[s], SPILL_ROWS / 2));
      expect_stored_whole("after A's eviction", a[s]);
    end
    expect_stall_rise("quad of N with A at 64 rows", stalls[1], SLICE_COUNT, stalls[2]);

    // B, D and C come back with half their samples rewritten, B is touched again: LRU order D, C, B
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      frc_export_link link = link_of(s);
      send(link, solid_quad(b[s], 0, 32'hB0B0_0000 + s, 32'h0F0F_0F0F));
      send(link, solid_quad(d[s], 0, 32'hD0D0_0000 + s, 32'hF0F0_F0F0));
      send(link, solid_quad(c[s], 0, 32'hC0C0_0000 + s, 32'h3C3C_3C3C));
      send(link, solid_quad(b[s], 0, 32'hB1B1_0000 + s, 32'hC3C3_C3C3));
    end
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++)
      expect_sequence("fills of B, D and C", mark, s, {request_text(KIND_FILL, b[s], 0), request_text(KIND_FILL_SPILL, b[s], 1),
                      request_text(KIND_FILL, d[s], 0), request_text(KIND_FILL_SPILL, d[s], 1),
                      request_text(KIND_FILL, c[s], 0), request_text(KIND_FILL_SPILL, c[s], 1)});
    expect_stall_rise("fills of B, D and C", stalls[2], 0, stalls[3]);

    // A's fill needs all 64 rows: D, C and B are evicted for room, not by the reserve
    mark = log_mark();
    start = cycle;
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), solid_quad(a[s], 15, 32'hA0A0_0000 + s, 32'h6666_6666));
    wait_quiet();
    note($sformatf("lone quad case: fill of A with 64 expanded pixels done %0d cycles after the quad was offered",
                   l2.last_activity - start));
    for (int s = 0; s < SLICE_COUNT; s++) begin
      expect_sequence("fill of A", mark, s, {request_text(KIND_FILL, a[s], 0), request_text(KIND_EVICT, d[s], 1),
                      request_text(KIND_EVICT, c[s], 1), request_text(KIND_EVICT, b[s], 1),
                      request_text(KIND_FILL_SPILL, a[s], SPILL_ROWS / 2)});
      expect_stored_whole("after the fill of A", d[s]);
      expect_stored_whole("after the fill of A", c[s]);
      expect_stored_whole("after the fill of A", b[s]);
    end
    expect_stall_rise("fill of A", stalls[3], 0, stalls[4]);

    // After a flush A is clean: the reserve drops it without traffic, and its fill returns the flushed packet
    wait_quiet();
    flush(busy_polls);
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++) expect_stored_whole("after the flush", a[s]);
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), solid_quad(n[s], 0, 32'h5B5B_0000 + s, 32'hFF00_FF00));
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++) expect_sequence("quad of N with a clean A at 64 rows", mark, s, "");
    expect_stall_rise("quad of N with a clean A at 64 rows", stalls[4], SLICE_COUNT, stalls[5]);
    mark = log_mark();
    for (int s = 0; s < SLICE_COUNT; s++) send(link_of(s), solid_quad(a[s], 0, 32'hA1A1_0000 + s, 32'h8181_8181));
    wait_quiet();
    for (int s = 0; s < SLICE_COUNT; s++)
      expect_sequence("fill of the clean A", mark, s, {request_text(KIND_FILL, a[s], 0),
                      request_text(KIND_FILL_SPILL, a[s], SPILL_ROWS / 2)});
    expect_stall_rise("fill of the clean A", stalls[5], 0, stalls[6]);
    flush_and_check("lone quad of a tile with 61 rows");
    tile_name.delete();
  endtask

  task automatic test_directed();
    start_block(0);
    case_order();
    restart_core();
    case_spill_full_at_fill();
    restart_core();
    case_spill_victim();
    restart_core();
    case_free_slot();
    restart_core();
    case_miss_behind_owner();
    restart_core();
    case_spill_timing();
    restart_core();
    case_reserve_victim();
    restart_core();
    case_lru_victim();
    restart_core();
    case_reserve_owner();
    restart_core();
    case_lone_quad();
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int weights [3] = '{5, 3, 2};
    longint start;
    int partials;
    int jobs;
    start_block(0);
    choose_traffic_tiles(24, weights);
    l2.latency_max = 30;
    feeding = 1'b1;
    fork
      feeder();
    join_none

    // Mid-evict
    partials = l2.dropped_partials;
    start = cycle;
    while (!(l2.longest_partial() >= 5 && l2.longest_partial() <= 12) && cycle - start < 60000) @(posedge clk);
    if (cycle - start >= 60000) fail("core reset: no EVICT packet in progress to reset into");
    core_reset($urandom_range(8, 3));
    wait_link_up();
    if (l2.dropped_partials == partials) fail("core reset: the partial EVICT packet was not cut by the reset");

    // Mid-fill, with part of the response returned
    jobs = l2.dropped_jobs;
    start = cycle;
    while (!l2.job_partly_sent() && cycle - start < 60000) @(posedge clk);
    if (cycle - start >= 60000) fail("core reset: no fill response in progress to reset into");
    core_reset($urandom_range(8, 3));
    wait_link_up();
    if (l2.dropped_jobs == jobs) fail("core reset: the half-returned fill was not cancelled");

    // Fill accepted by L2 and not yet answered
    l2.latency_min = 400;
    l2.latency_max = 400;
    jobs = l2.dropped_jobs;
    start = cycle;
    while (!l2.job_waiting() && cycle - start < 60000) @(posedge clk);
    core_reset($urandom_range(8, 3));
    l2.latency_min = 0;
    l2.latency_max = 30;
    wait_link_up();
    if (l2.dropped_jobs == jobs) fail("core reset: the waiting fill was not cancelled");

    // Reset soon after link up, then again inside tile-state initialisation
    wait_cycles(100);
    core_reset(3);
    wait_cycles(100);
    core_reset(3);
    wait_link_up();

    wait_cycles(3000);
    stop_feeding();
    if (l2.link_downs < 4) fail($sformatf("core reset: L2 saw the link go down %0d times, expected 4", l2.link_downs));
    flush_and_check("core reset");
  endtask

  // APB
  task automatic expect_error(bit write, logic [APB_ADDR_W-1:0] address, string name);
    logic [APB_DATA_W-1:0] data;
    logic error;
    int waits;
    u_apb.access(write, address, 32'hFFFF_FFFF, data, error, waits);
    if (error !== 1'b1 || waits != 0 || (!write && data !== 0))
      fail($sformatf("APB %s of %s: expected PSLVERR at once with read data 0, seen PSLVERR %b after %0d wait cycles, data %08h",
                     write ? "write" : "read", name, error, waits, data));
  endtask

  task automatic test_apb();
    logic [APB_DATA_W-1:0] data;
    logic error;
    int waits;
    int weights [3] = '{5, 3, 2};
    color_t clear_color = $urandom();
    longint count;
    longint fall_time;
    longint rise_time;
    int refused = 0;
    int busy_seen = 0;
    longint beats_at_idle;
    logic [APB_ADDR_W-1:0] unmapped [5] = '{12'h02C, 12'h030, 12'h100, 12'h800, 12'hFFC};

    start_block(0);

    // Reset values and read-write registers
    u_apb.access(1'b0, CTRL, '0, data, error, waits);
    if (data !== CTRL_RESET || error !== 1'b0 || waits != 0)
      fail($sformatf("CTRL after reset: expected %08h at once, seen %08h PSLVERR %b after %0d waits", CTRL_RESET, data, error, waits));
    apb_expect_read(STATUS, 32'h1, "STATUS");
    apb_expect_read(FLUSH, 32'h0, "FLUSH");
    apb_expect_read(CLEAR_COLOR, 32'h0, "CLEAR_COLOR");
    for (logic [APB_ADDR_W-1:0] address = QUADS; address <= SPILL_STALLS; address += 4)
      apb_expect_read(address, 32'h0, $sformatf("counter %03h", address));
    apb_write_ok(CLEAR_COLOR, clear_color, "CLEAR_COLOR");
    apb_expect_read(CLEAR_COLOR, clear_color, "CLEAR_COLOR");
    reference.clear_color = clear_color;
    apb_write_ok(CTRL, 32'h0000_0050, "CTRL");
    apb_expect_read(CTRL, 32'h0000_0050, "CTRL");
    apb_write_ok(CTRL, 32'hFFFF_FFFF, "CTRL");
    apb_expect_read(CTRL, 32'h0000_00F1, "CTRL");
    apb_write_ok(CTRL, CTRL_RESET, "CTRL");

    // PSLVERR
    expect_error(1'b1, STATUS, "STATUS");
    for (logic [APB_ADDR_W-1:0] address = QUADS; address <= SPILL_STALLS; address += 4)
      expect_error(1'b1, address, $sformatf("counter %03h", address));
    expect_error(1'b0, 12'h001, "unaligned 001");
    expect_error(1'b1, 12'h00E, "unaligned 00E");
    for (int i = 0; i < 5; i++) begin
      expect_error(1'b0, unmapped[i], $sformatf("unmapped %03h", unmapped[i]));
      expect_error(1'b1, unmapped[i], $sformatf("unmapped %03h", unmapped[i]));
    end

    // Block enable off holds every quad
    choose_traffic_tiles(20, weights);
    apb_write_ok(CTRL, CTRL_RESET & ~32'h1, "CTRL");
    wait_cycles(20);
    count = link0.accepted + link1.accepted;
    for (int i = 0; i < 8; i++) begin
      feed_one(link0);
      feed_one(link1);
    end
    wait_cycles(200);
    if (link0.accepted + link1.accepted != count)
      fail("quads were taken while CTRL block enable was low");
    apb_write_ok(CTRL, CTRL_RESET, "CTRL");
    wait_pool_empty();

    // Each slice disabled in turn: link 0 stops with its three pool entries holding that slice's quads,
    // and quads for the other slices on link 1 go on.
    for (int off = 0; off < SLICE_COUNT; off++) begin
      longint taken0;
      logic [APB_DATA_W-1:0] quads;
      apb_write_ok(CTRL, CTRL_RESET & ~(32'h10 << off), "CTRL");
      wait_cycles(20);
      taken0 = link0.accepted;
      for (int i = 0; i < 4; i++) link0.push(make_quad(traffic_tiles[off][i], 0, MASK_FULL));
      for (int i = 0; i < 6; i++) link1.push(make_quad(traffic_tiles[(off + 1 + i % 3) % SLICE_COUNT][i], 1, MASK_FULL));
      wait_quiet_except_link0();
      if (link1.queue.size() != 0 || link1.valid)
        fail($sformatf("with slice %0d disabled, quads for the other slices did not pass the waiting ones", off));
      if (link0.accepted - taken0 != 3 || !link0.valid)
        fail($sformatf("slice %0d disabled: link 0 took %0d of its 4 quads, expected 3 with the fourth held", off,
                       link0.accepted - taken0));
      apb_read_ok(QUADS, quads, "QUADS");
      if (quads !== 32'(quads_since_reset - 3))
        fail($sformatf("slice %0d disabled: QUADS is %0d with its 3 quads waiting in the pool, expected %0d", off,
                       quads, quads_since_reset - 3));
      apb_write_ok(CTRL, CTRL_RESET, "CTRL");
      wait_quiet();
    end

    // Polls and a flush through a core reset
    feeding = 1'b1;
    fork
      feeder();
    join_none
    wait_cycles(500);
    fork
      begin
        core_reset_assert();
        fall_time = longint'($realtime);
        wait_cycles(600);
        core_reset_release();
        rise_time = longint'($realtime);
      end
      begin
        longint begin_time;
        longint end_time;
        for (int i = 0; i < 60; i++) begin
          begin_time = longint'($realtime);
          if (i == 20) begin
            u_apb.access(1'b1, FLUSH, 32'h1, data, error, waits);
            if (error === 1'b1) refused++;
            else if (fall_time != 0 && begin_time > fall_time + 60 && (rise_time == 0 || begin_time < rise_time))
              fail("a flush written during the core reset was not refused with PSLVERR");
          end else begin
            u_apb.access(1'b0, QUADS, '0, data, error, waits);
          end
          end_time = longint'($realtime);
          if (fall_time != 0 && begin_time > fall_time + 60 && rise_time == 0 && error !== 1'b1)
            fail($sformatf("APB access to a core register during the core reset completed without PSLVERR after %0d waits", waits));
        end
      end
    join
    if (refused == 0) fail("the flush written during the core reset was not refused");
    wait_link_up();
    begin
      int polls = 0;
      do begin
        apb_read_ok(STATUS, data, "STATUS");
        polls++;
      end while (data[0] !== 1'b1 && polls < 100);
    end
    apb_expect_read(FLUSH, 32'h0, "FLUSH after the core reset");

    // APB reset alone in mid-traffic, then an access in its first cycle
    apb_write_ok(CTRL, CTRL_RESET & ~32'h80, "CTRL");
    wait_cycles(200);
    @(negedge pclk);
    presetn = 1'b0;
    ctrl_value = CTRL_RESET;
    count = link0.accepted + link1.accepted;
    repeat (6) @(negedge pclk);
    if (link0.accepted + link1.accepted == count)
      fail("core traffic stopped during an APB reset alone");
    presetn = 1'b1;
    u_apb.access(1'b0, CLEAR_COLOR, '0, data, error, waits, 1'b1);
    if (error !== 1'b0 || data !== 32'h0)
      fail($sformatf("access in the first cycle after the APB reset: CLEAR_COLOR %08h PSLVERR %b", data, error));
    apb_expect_read(CTRL, CTRL_RESET, "CTRL after the APB reset");

    // Flush busy lasts until the last evict beat
    wait_cycles(1000);
    stop_feeding();
    wait_quiet();
    l2.credit_limit = 2;
    l2.credit_percent = 10;
    apb_write_ok(FLUSH, 32'h1, "FLUSH");
    do begin
      apb_read_ok(FLUSH, data, "FLUSH");
      if (data[0] === 1'b1) begin
        busy_seen++;
        beats_at_idle = l2.total_request_beats;
      end
    end while (data[0] === 1'b1);
    beats_at_idle = l2.total_request_beats;
    if (!l2.idle()) fail("flush busy read low while an EVICT packet was still arriving at L2");
    l2.credit_limit = 31;
    l2.credit_percent = 100;
    wait_cycles(500);
    if (l2.total_request_beats != beats_at_idle)
      fail($sformatf("%0d request beats reached L2 after flush busy read low", l2.total_request_beats - beats_at_idle));
    if (busy_seen == 0) fail("flush busy was never seen high while the flush sent its packets");
    note($sformatf("flush busy read high %0d times", busy_seen));

    reference.clear_color = 0;
    flush_and_check("apb");
  endtask

  // FLUSH DURING TRAFFIC
  task automatic test_flush();
    int weights [3] = '{5, 3, 2};
    longint minimum [int];
    logic [APB_DATA_W-1:0] data;
    start_block($urandom());
    choose_traffic_tiles(24, weights);
    for (int round = 0; round < 3; round++) begin
      int checked;
      feeding = 1'b1;
      fork
        feeder();
      join_none
      wait_cycles($urandom_range(3000, 1000));
      minimum.delete();
      foreach (reference.tiles[tile]) minimum[tile] = reference.count(tile);
      apb_write_ok(FLUSH, 32'h1, "FLUSH");
      stop_feeding();
      do apb_read_ok(FLUSH, data, "FLUSH"); while (data[0] === 1'b1);
      wait_quiet();
      checked = l2.check_contents(1'b0, minimum);
      note($sformatf("flush %0d during traffic: %0d tiles in L2 hold every quad accepted before the write", round, checked));
    end
    flush_and_check("flush");
  endtask

  // TEST SELECTION
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    note($sformatf("test %s seed %0d clock %0.3f ns", test, seed, period_ns));
    case (test)
      "workload":   test_workload();
      "random":     test_random();
      "l2stress":   test_l2stress();
      "directed":   test_directed();
      "core_reset": test_core_reset();
      "apb":        test_apb();
      "flush":      test_flush();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
