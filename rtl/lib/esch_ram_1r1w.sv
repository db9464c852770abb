// ============================================================================
// esch_ram_1r1w.sv : 64x64 register file with test bypass
// ============================================================================

module esch_ram_1r1w (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic [63:0] ram_rdata;
  logic [63:0] observe;
  logic        observe_clk;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (ram_rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

  // test bypass: capture the inputs, drive the read data from them
  esch_clock_gate u_observe_gate (
    .clk     (clk),
    .enable  (test_mode | ~rst_n),
    .scan_en (scan_en),
    .gclk    (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observe <= wdata ^ {50'd0, ren, wen, raddr, waddr};
  end

  assign rdata = test_mode ? observe : ram_rdata;

endmodule
