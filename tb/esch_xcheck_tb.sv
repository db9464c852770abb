// ============================================================================
// esch_xcheck_tb.sv : four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module esch_xcheck_tb;

  import esch_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic                   ev_ready;
  logic                   cpl_ready;
  logic                   gnt_valid;
  logic [EVENT_W-1:0]     gnt_event;
  logic [CONSUMER_W-1:0]  gnt_consumer;
  logic [BUS_W-1:0]       bus_out;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  bit skip_reset;

  esch_top dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .clk_apb      (clk_apb),
    .rst_apb_n    (rst_apb_n),
    .ev_valid     (1'b0),
    .ev_ready     (ev_ready),
    .ev_data      ('0),
    .cpl_valid    (1'b0),
    .cpl_ready    (cpl_ready),
    .cpl_consumer ('0),
    .cpl_credits  ('0),
    .gnt_valid    (gnt_valid),
    .gnt_ready    (1'b1),
    .gnt_event    (gnt_event),
    .gnt_consumer (gnt_consumer),
    .bus_in       ('0),
    .bus_out      (bus_out),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // clocks
  always #0.625 clk_core = ~clk_core;
  always #0.5   clk_fabric = ~clk_fabric;
  always #2.5   clk_apb = ~clk_apb;

  task automatic expect_known(input string name, input logic [BUS_W-1:0] value);
    if ($isunknown(value)) begin
      $display("XCHECK FAIL %s is unknown: %b", name, value);
      errors++;
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_core_n = 1'bx;
      rst_fabric_n = 1'bx;
      rst_apb_n = 1'bx;
    end
    #100;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    rst_apb_n = 1'b1;
    #100;

    // control outputs of the top
    expect_known("ev_ready", ev_ready);
    expect_known("cpl_ready", cpl_ready);
    expect_known("gnt_valid", gnt_valid);
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
    expect_known("bus_out", bus_out);
    expect_known("scan_out", scan_out);

    // control outputs of each partition
    expect_known("u_part0.offer_valid", dut.u_part0.offer_valid);
    expect_known("u_part1.offer_valid", dut.u_part1.offer_valid);
    expect_known("u_part2.offer_valid", dut.u_part2.offer_valid);
    expect_known("u_part3.offer_valid", dut.u_part3.offer_valid);
    expect_known("u_part0.ret_ready", dut.u_part0.ret_ready);
    expect_known("u_part0.cfg_ready", dut.u_part0.cfg_ready);
    expect_known("u_part0.cfg_rvalid", dut.u_part0.cfg_rvalid);
    expect_known("u_part0.sweep_busy", dut.u_part0.sweep_busy);
    expect_known("u_part0.sweep_headroom", dut.u_part0.sweep_headroom);
    expect_known("u_part0.sweep_credit", dut.u_part0.sweep_credit);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
