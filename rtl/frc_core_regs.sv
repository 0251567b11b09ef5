// Core-side registers: event counters, clear color, flush control and the core end of the APB handshake.
module frc_core_regs
  import frc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,              // synchronized core reset
  input  logic                                 init_done,
  output logic                                 core_ready,

  // FROM THE APB SIDE
  input  logic                                 block_enable_async,
  input  logic [SLICE_COUNT-1:0]               slice_enable_async,
  input  logic                                 request_async,
  input  logic [3:0]                           request_index,      // held while the request is high
  input  logic                                 request_write,
  input  logic [APB_DATA_W-1:0]                request_wdata,
  output logic                                 acknowledge,
  output logic [APB_DATA_W-1:0]                acknowledge_rdata,  // held while acknowledge is high

  // CONTROL
  output logic                                 block_enable,
  output logic [SLICE_COUNT-1:0]               slice_enable,
  output logic [COLOR_W-1:0]                   clear_color,
  output logic                                 flush_busy,
  output logic                                 flush_pulse,
  input  logic                                 pool_idle,

  // SLICE EVENTS
  input  logic [SLICE_COUNT-1:0]               evt_quad,
  input  logic [SLICE_COUNT-1:0]               evt_hit,
  input  logic [SLICE_COUNT-1:0]               evt_miss,
  input  logic [SLICE_COUNT-1:0]               evt_evict,
  input  logic [SLICE_COUNT-1:0]               evt_fill,
  input  logic [SLICE_COUNT-1:0][2:0]          evt_expand,
  input  logic [SLICE_COUNT-1:0]               evt_spill_stall,
  input  logic [SLICE_COUNT-1:0]               evt_flush_busy
);

  localparam int COUNTERS = 7;
  localparam logic [3:0] INDEX_FLUSH = 4'd2;
  localparam logic [3:0] INDEX_CLEAR_COLOR = 4'd3;
  localparam logic [3:0] INDEX_COUNTER = 4'd4;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,            // exports stopped, waiting for the pool to empty
    FLUSH_PULSE,
    FLUSH_SETTLE,           // the slices' busy flags reach the event registers
    FLUSH_WAIT
  } flush_state_t;

  flush_state_t                      flush_state;
  logic                              request_sync;
  logic                              request_armed;
  logic                              access;
  logic [APB_DATA_W-1:0]             read_value;

  logic [SLICE_COUNT-1:0]            quad_q;
  logic [SLICE_COUNT-1:0]            hit_q;
  logic [SLICE_COUNT-1:0]            miss_q;
  logic [SLICE_COUNT-1:0]            evict_q;
  logic [SLICE_COUNT-1:0]            fill_q;
  logic [SLICE_COUNT-1:0][2:0]       expand_q;
  logic [SLICE_COUNT-1:0]            spill_stall_q;
  logic [SLICE_COUNT-1:0]            flush_busy_q;
  logic [5:0][2:0]                   event_sum_next;     // single-bit events, four slices
  logic [5:0][2:0]                   event_sum;
  logic [4:0]                        expand_sum_next;
  logic [4:0]                        expand_sum;
  logic [COUNTERS-1:0][4:0]          increment;
  logic [COUNTERS-1:0][31:0]         counter;

  // SYNCHRONIZERS
  frc_sync2 u_block_enable_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (block_enable_async),
    .sync_out (block_enable)
  );

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_enable
    frc_sync2 u_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .async_in (slice_enable_async[s]),
      .sync_out (slice_enable[s])
    );
  end

  frc_sync2 u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request_async),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // HANDSHAKE
  // After a core reset a request must be seen low once before it is served, so a request that
  // the reset cut short is never served twice.
  assign access = request_sync & request_armed & !acknowledge & core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_armed <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (request_index == INDEX_FLUSH) begin
      read_value = {31'd0, flush_busy};
    end else if (request_index == INDEX_CLEAR_COLOR) begin
      read_value = clear_color;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (request_index == INDEX_COUNTER + 4'(c)) begin
          read_value = counter[c];
        end
      end
    end
  end

  // Read data has no reset, so a core reset cannot change it while the APB side samples it.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_color <= '0;
    end else if (access && request_write && request_index == INDEX_CLEAR_COLOR) begin
      clear_color <= request_wdata;
    end
  end

  // FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      flush_pulse <= 1'b0;
    end else begin
      flush_pulse <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (access && request_write && request_index == INDEX_FLUSH && request_wdata[0]) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (pool_idle) begin
            flush_pulse <= 1'b1;
            flush_state <= FLUSH_PULSE;
          end
        end
        FLUSH_PULSE: begin
          flush_state <= FLUSH_SETTLE;
        end
        FLUSH_SETTLE: begin
          flush_state <= FLUSH_WAIT;
        end
        FLUSH_WAIT: begin
          if (!(|flush_busy_q)) begin
            flush_state <= FLUSH_IDLE;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_q <= '0;
      hit_q <= '0;
      miss_q <= '0;
      evict_q <= '0;
      fill_q <= '0;
      expand_q <= '0;
      spill_stall_q <= '0;
      flush_busy_q <= '0;
    end else begin
      quad_q <= evt_quad;
      hit_q <= evt_hit;
      miss_q <= evt_miss;
      evict_q <= evt_evict;
      fill_q <= evt_fill;
      expand_q <= evt_expand;
      spill_stall_q <= evt_spill_stall;
      flush_busy_q <= evt_flush_busy;
    end
  end

  // COUNTERS
  // Order follows the register map: quads, hits, misses, evictions, fills, expansions, spill stalls.
  // The four slices' events are summed in one cycle and added in the next.
  always_comb begin
    event_sum_next = '0;
    expand_sum_next = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      event_sum_next[0] += 3'(quad_q[s]);
      event_sum_next[1] += 3'(hit_q[s]);
      event_sum_next[2] += 3'(miss_q[s]);
      event_sum_next[3] += 3'(evict_q[s]);
      event_sum_next[4] += 3'(fill_q[s]);
      event_sum_next[5] += 3'(spill_stall_q[s]);
      expand_sum_next += 5'(expand_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_sum <= '0;
      expand_sum <= '0;
    end else begin
      event_sum <= event_sum_next;
      expand_sum <= expand_sum_next;
    end
  end

  always_comb begin
    increment[0] = 5'(event_sum[0]);
    increment[1] = 5'(event_sum[1]);
    increment[2] = 5'(event_sum[2]);
    increment[3] = 5'(event_sum[3]);
    increment[4] = 5'(event_sum[4]);
    increment[5] = expand_sum;
    increment[6] = 5'(event_sum[5]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        counter[c] <= counter[c] + 32'(increment[c]);
      end
    end
  end

endmodule
