// APB register file with CTRL and STATUS on pclk and a handshake to the core-side registers.
module frc_apb_regs
  import frc_pkg::*;
(
  input  logic                      pclk,
  input  logic                      rst_n,             // synchronized APB reset

  // APB
  input  logic [APB_ADDR_W-1:0]     apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [APB_DATA_W-1:0]     apb_pwdata,
  output logic [APB_DATA_W-1:0]     apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // ENABLES
  output logic                      block_enable,
  output logic [SLICE_COUNT-1:0]    slice_enable,

  // CORE-SIDE ACCESS
  input  logic                      core_ready,        // from core_clk
  output logic                      request,
  output logic [3:0]                request_index,     // held while request is high
  output logic                      request_write,
  output logic [APB_DATA_W-1:0]     request_wdata,
  input  logic                      acknowledge,       // from core_clk
  input  logic [APB_DATA_W-1:0]     acknowledge_rdata  // held while acknowledge is high
);

  localparam logic [3:0] INDEX_CTRL = 4'd0;
  localparam logic [3:0] INDEX_STATUS = 4'd1;
  localparam logic [3:0] INDEX_FLUSH = 4'd2;
  localparam logic [3:0] INDEX_CLEAR_COLOR = 4'd3;
  localparam logic [3:0] INDEX_LAST = 4'd10;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_IDLE,       // the last acknowledge is still high
    ACCESS_REQUEST
  } access_state_t;

  access_state_t          state;
  logic                   core_ready_sync;
  logic                   acknowledge_sync;
  logic                   ready_q;
  logic                   error_q;
  logic [APB_DATA_W-1:0]  rdata_q;

  logic                   start;
  logic [3:0]             index;
  logic                   mapped;
  logic                   core_side;
  logic                   writable;

  // SYNCHRONIZERS
  // These run through an APB reset, so an access in the first cycle after it sees the true levels.
  frc_sync2 u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  frc_sync2 u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // DECODE
  // A transfer starts at its setup phase, or at its access phase when the setup phase fell in the
  // last cycles of an APB reset.
  assign start = apb_psel & (!apb_penable | !ready_q);
  assign index = apb_paddr[5:2];
  assign mapped = (apb_paddr[APB_ADDR_W-1:6] == '0) && (apb_paddr[1:0] == 2'd0) && (index <= INDEX_LAST);
  assign core_side = (index >= INDEX_FLUSH);
  assign writable = (index == INDEX_CTRL) || (index == INDEX_FLUSH) || (index == INDEX_CLEAR_COLOR);

  // ACCESS
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= ACCESS_IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      block_enable <= 1'b1;
      slice_enable <= '1;
      request <= 1'b0;
      request_index <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;

      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            if (!mapped || (apb_pwrite && !writable)) begin
              ready_q <= 1'b1;
              error_q <= 1'b1;
            end else if (index == INDEX_CTRL) begin
              ready_q <= 1'b1;
              if (apb_pwrite) begin
                block_enable <= apb_pwdata[0];
                slice_enable <= apb_pwdata[7:4];
              end else begin
                rdata_q <= {24'd0, slice_enable, 3'd0, block_enable};
              end
            end else if (index == INDEX_STATUS) begin
              ready_q <= 1'b1;
              rdata_q <= {31'd0, core_ready_sync};
            end else if (!core_side || !core_ready_sync) begin
              ready_q <= 1'b1;
              error_q <= 1'b1;
            end else begin
              request_index <= index;
              request_write <= apb_pwrite;
              request_wdata <= apb_pwdata;
              if (acknowledge_sync) begin
                state <= ACCESS_WAIT_IDLE;
              end else begin
                request <= 1'b1;
                state <= ACCESS_REQUEST;
              end
            end
          end
        end

        ACCESS_WAIT_IDLE: begin
          if (!core_ready_sync) begin
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= ACCESS_IDLE;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= ACCESS_REQUEST;
          end
        end

        ACCESS_REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            if (!request_write) begin
              rdata_q <= acknowledge_rdata;
            end
            state <= ACCESS_IDLE;
          end else if (!core_ready_sync) begin
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            state <= ACCESS_IDLE;
          end
        end

        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = ready_q & rst_n;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;

endmodule
