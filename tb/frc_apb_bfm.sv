// Bus-functional model of the APB requester used by the top-level testbench.
module frc_apb_bfm
  import frc_pkg::*;
  import frc_tb_pkg::*;
(
  input  logic                  pclk,
  input  logic                  presetn,
  output logic [APB_ADDR_W-1:0] paddr,
  output logic                  psel,
  output logic                  penable,
  output logic                  pwrite,
  output logic [APB_DATA_W-1:0] pwdata,
  input  logic [APB_DATA_W-1:0] prdata,
  input  logic                  pready,
  input  logic                  pslverr
);

  int     watchdog_cycles = 100;              // access phase cycles before PREADY counts as hung
  longint accesses = 0;
  longint edges = 0;
  longint reset_low_edges = 0;
  bit     busy = 1'b0;
  bit     core_ready = 1'b0;                  // the bench's view: core released and initialised

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // PREADY IN RESET
  // Two edges to reach the synchronized reset, one more for PREADY's own register.
  always @(negedge pclk) begin
    edges++;
    if (presetn === 1'b0) reset_low_edges++;
    else reset_low_edges = 0;
    if (reset_low_edges >= 2 && pready !== 1'b0)
      fail("apb_pready is not low while the APB side is in reset");
  end

  // ONE TRANSFER
  // The setup phase begins at the coming falling edge, or at once when now is set.
  task automatic access(input bit write, input logic [APB_ADDR_W-1:0] address,
                        input logic [APB_DATA_W-1:0] write_data,
                        output logic [APB_DATA_W-1:0] read_data, output logic error,
                        output int waits, input bit now = 1'b0);
    wait (!busy);
    busy = 1'b1;
    if (!now) @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? write_data : $urandom();
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      if ($isunknown(pready))
        fail($sformatf("apb_pready unknown in the access phase at %03h", address));
      if (waits == watchdog_cycles) begin
        fail($sformatf("APB watchdog: PREADY low for %0d cycles at %03h", waits, address));
        break;
      end
      @(negedge pclk);
      waits++;
    end
    read_data = prdata;
    error = pslverr;
    if ((write || pslverr === 1'b1) && prdata !== '0)
      fail($sformatf("APB %s at %03h: read data %08h, zero expected when no read completes without error",
                     write ? "write" : "failed read", address, prdata));
    if (waits > 13 && core_ready && pslverr === 1'b0)
      fail($sformatf("APB access at %03h took %0d wait states, under 16 pclk cycles from the setup phase expected", address, waits));
    if ($isunknown(pslverr) || (!write && !pslverr && $isunknown(prdata)))
      fail($sformatf("APB %s at %03h completed with unknown PSLVERR or read data", write ? "write" : "read", address));
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    accesses++;
    busy = 1'b0;
  endtask

endmodule
