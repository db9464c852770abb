// ============================================================================
// esch_ingress.sv : ingress event FIFO with even and odd macros
// ============================================================================

module esch_ingress
  import esch_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic               scan_en,
  input  logic               test_mode,

  // event port
  input  logic               ev_valid,
  output logic               ev_ready,
  input  logic [EVENT_W-1:0] ev_data,

  // FIFO head
  output logic               head_valid,
  output logic [EVENT_W-1:0] head_event,
  input  logic               pop
);

  localparam int DEPTH   = 512;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = PTR_W + 1;
  localparam int ENTRY_W = PTR_W - 1;

  // port register
  logic               port_valid;
  logic [EVENT_W-1:0] port_data;
  logic               accept;

  // write buffer
  logic               buffer_valid;
  logic [EVENT_W-1:0] buffer_data;
  logic               buffer_load;
  logic               buffer_clk;

  // pointers and counts
  logic [PTR_W-1:0]   write_ptr;
  logic [ENTRY_W-1:0] second_entry;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] stored;
  logic [COUNT_W-1:0] held;
  logic [COUNT_W-1:0] held_accept;

  // write and read issue
  logic               first_valid;
  logic [EVENT_W-1:0] first_data;
  logic               second_valid;
  logic               read_go;
  logic               write_first;
  logic               write_second;
  logic [1:0]         writes;

  // macros
  logic [1:0]               bank_ce;
  logic [1:0]               bank_we;
  logic [1:0][ENTRY_W-1:0]  bank_addr;
  logic [1:0][EVENT_W-1:0]  bank_wdata;
  logic [1:0][EVENT_W-1:0]  bank_rdata;

  // read return and prefetch
  logic               read_busy;
  logic               read_bank;
  logic [EVENT_W-1:0] read_data;
  logic [1:0]         prefetch_count;
  logic [1:0]         prefetch_valid;
  logic               prefetch_head;
  logic               prefetch_tail;
  logic [1:0][EVENT_W-1:0]  prefetch_data;
  logic [1:0]         buffered;
  logic               head_free;
  logic               prefetch_pop;
  logic               prefetch_push;

  // ---------------------------------------------------------------------------
  // Event port
  // ---------------------------------------------------------------------------

  assign accept = ev_valid & ev_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= accept;
      if (accept) begin
        port_data <= ev_data;
      end
    end
  end

  // Every event that is held anywhere counts against the 512 entries. The two
  // candidate results are prepared before pop arrives, late in the cycle.
  assign held_accept = held + {{(COUNT_W-1){1'b0}}, accept};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held     <= '0;
      ev_ready <= 1'b0;
    end else begin
      if (pop) begin
        held     <= held_accept - 1'b1;
        ev_ready <= (held_accept <= COUNT_W'(DEPTH));
      end else begin
        held     <= held_accept;
        ev_ready <= (held_accept < COUNT_W'(DEPTH));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write and read issue
  // ---------------------------------------------------------------------------

  // Reads take their bank first. A write blocked by a read goes to the write
  // buffer, and the next read falls on the other bank, so the buffer never
  // holds more than one event.
  assign buffered = {1'b0, head_valid} + prefetch_count + {1'b0, read_busy};
  assign read_go  = (stored != '0) & (buffered != 2'd3);

  assign first_valid  = buffer_valid | port_valid;
  assign first_data   = buffer_valid ? buffer_data : port_data;
  assign second_valid = buffer_valid & port_valid;

  assign write_first  = first_valid & ~(read_go & (read_ptr[0] == write_ptr[0]));
  assign write_second = second_valid & ~read_go;
  assign writes       = {1'b0, write_first} + {1'b0, write_second};

  assign second_entry = write_ptr[PTR_W-1:1] + ENTRY_W'(write_ptr[0]);

  // even entries in bank 0, odd entries in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_here;
    logic first_here;
    logic second_here;

    assign read_here   = read_go & (read_ptr[0] == 1'(bank));
    assign first_here  = write_first & (write_ptr[0] == 1'(bank));
    assign second_here = write_second & (write_ptr[0] != 1'(bank));

    assign bank_ce[bank]    = read_here | first_here | second_here;
    assign bank_we[bank]    = first_here | second_here;
    assign bank_wdata[bank] = first_here ? first_data : port_data;

    always_comb begin
      if (read_here) begin
        bank_addr[bank] = read_ptr[PTR_W-1:1];
      end else if (first_here) begin
        bank_addr[bank] = write_ptr[PTR_W-1:1];
      end else begin
        bank_addr[bank] = second_entry;
      end
    end

    esch_ram_sp u_ram (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     (bank_wdata[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
      read_busy <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(writes);
      read_ptr  <= read_ptr + PTR_W'(read_go);
      stored    <= stored + COUNT_W'(writes) - COUNT_W'(read_go);
      read_busy <= read_go;
      read_bank <= read_ptr[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  assign buffer_load = port_valid & (buffer_valid ? (write_first & ~write_second) : ~write_first);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= buffer_load | (buffer_valid & ~write_first);
    end
  end

  esch_clock_gate u_buffer_gate (
    .clk     (clk_core),
    .enable  (buffer_load | ~rst_core_n),
    .scan_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_core_n) begin
      buffer_data <= '0;
    end else begin
      buffer_data <= port_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read prefetch and head
  // ---------------------------------------------------------------------------

  assign read_data = read_bank ? bank_rdata[1] : bank_rdata[0];

  assign head_free     = ~head_valid | pop;
  assign prefetch_pop  = head_free & (prefetch_count != 2'd0);
  assign prefetch_push = read_busy & ~(head_free & (prefetch_count == 2'd0));

  // The free slot is loaded on every return, also when the event goes
  // straight to the head, to keep pop out of the gate enables.
  for (genvar slot = 0; slot < 2; slot++) begin : g_prefetch
    logic               slot_clk;
    logic [EVENT_W-1:0] slot_data;

    esch_clock_gate u_gate (
      .clk     (clk_core),
      .enable  ((read_busy & (prefetch_tail == 1'(slot))) | ~rst_core_n),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_core_n) begin
        slot_data <= '0;
      end else begin
        slot_data <= read_data;
      end
    end

    assign prefetch_data[slot] = slot_data;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      prefetch_valid <= '0;
      prefetch_head    <= 1'b0;
      prefetch_tail    <= 1'b0;
    end else begin
      if (prefetch_pop) begin
        prefetch_valid[prefetch_head] <= 1'b0;
        prefetch_head                 <= ~prefetch_head;
      end
      if (prefetch_push) begin
        prefetch_valid[prefetch_tail] <= 1'b1;
        prefetch_tail                 <= ~prefetch_tail;
      end
    end
  end

  assign prefetch_count = {1'b0, prefetch_valid[0]} + {1'b0, prefetch_valid[1]};

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      head_event <= '0;
    end else if (head_free) begin
      head_valid <= read_busy | (prefetch_count != 2'd0);
      if (prefetch_count != 2'd0) begin
        head_event <= prefetch_data[prefetch_head];
      end else if (read_busy) begin
        head_event <= read_data;
      end
    end
  end

endmodule
