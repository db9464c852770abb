// ============================================================================
// esch_ram_sp.sv : 256x128 single-port memory with test bypass
// ============================================================================

module esch_ram_sp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] ram_rdata;
  logic [127:0] observe;
  logic         observe_clk;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (ram_rdata)
  );

  // test bypass: capture the inputs, drive the read data from them
  esch_clock_gate u_observe_gate (
    .clk     (clk),
    .enable  (test_mode | ~rst_n),
    .scan_en (scan_en),
    .gclk    (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe <= wdata ^ {118'd0, ce, we, addr};
  end

  assign rdata = test_mode ? observe : ram_rdata;

endmodule
