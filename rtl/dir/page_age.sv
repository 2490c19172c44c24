// ============================================================================
// page_age.sv : page arrival times and age-out scan
// ============================================================================
module page_age (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tick_us,
  input  logic [31:0]          age_limit_us,
  input  logic                 insert_fire,
  input  rob_pkg::dir_insert_t insert,
  input  logic [3:0][9:0]      insert_pages,
  input  logic [9:0]           free_page,
  input  logic                 free_valid,
  input  logic                 aged_ready,
  output logic                 aged_valid,
  output logic [9:0]           aged_page,
  output logic [31:0]          aged_id,
  output logic [14:0]          aged_age,
  output logic [10:0]          aged_held
);
  import rob_pkg::*;

  // ==========================================================================
  // Sizes and records
  // ==========================================================================
  localparam int TIME_BITS   = 15;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // Limits are held 256 us short of the time wrap, so that a fragment that
  // crosses the limit is seen by many scan passes before its age wraps.
  localparam logic [TIME_BITS-1:0] LIMIT_MAX = 15'd32511;

  typedef struct packed {
    logic                 valid;
    logic                 head;
    logic                 reported;
    logic [TIME_BITS-1:0] arrival;
  } age_entry_t;

  typedef struct packed {
    logic [31:0]               l1id;
    logic [3:0][PAGE_BITS-1:0] pages;
    logic [1:0]                last;
    logic [TIME_BITS-1:0]      arrival;
  } queued_insert_t;

  localparam age_entry_t EMPTY_ENTRY = '0;

  // ==========================================================================
  // Microsecond time and limit
  // ==========================================================================
  logic [TIME_BITS-1:0] now;
  logic [TIME_BITS-1:0] limit;
  logic                 enabled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      now     <= '0;
      limit   <= '0;
      enabled <= 1'b0;
    end else begin
      if (tick_us) now <= now + 1'b1;
      enabled <= |age_limit_us;
      if (age_limit_us > 32'(LIMIT_MAX)) limit <= LIMIT_MAX;
      else                                limit <= age_limit_us[TIME_BITS-1:0];
    end

  // ==========================================================================
  // Sweep after reset
  // ==========================================================================
  // The table is cleared once after reset, and snooped inserts and frees are
  // ignored until then. The directory holds its inserts for 4096 cycles
  // after a core reset, so none is lost on the card.
  logic                 sweeping;
  logic [PAGE_BITS-1:0] sweep_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address) sweeping <= 1'b0;
    end

  // ==========================================================================
  // Snooped frees
  // ==========================================================================
  logic                 free_seen;
  logic [PAGE_BITS-1:0] free_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) free_seen <= 1'b0;
    else     free_seen <= free_valid && !sweeping;

  always_ff @(posedge clk)
    free_address <= free_page;

  // ==========================================================================
  // Insert queue
  // ==========================================================================
  queued_insert_t       queue [QUEUE_DEPTH];
  logic [QUEUE_BITS:0]  queue_write;
  logic [QUEUE_BITS:0]  queue_read;
  logic [1:0]           page_index;
  logic                 queue_ready;
  logic                 queue_full;
  logic                 queue_pop;
  queued_insert_t       queue_head;
  logic [PAGE_BITS-1:0] queue_page;
  logic                 queue_push;
  logic [1:0]           insert_last;

  assign queue_ready = queue_write != queue_read;
  assign queue_full  = queue_write == {~queue_read[QUEUE_BITS], queue_read[QUEUE_BITS-1:0]};
  assign queue_head  = queue[queue_read[QUEUE_BITS-1:0]];
  assign queue_page  = queue_head.pages[page_index];
  assign queue_push  = insert_fire && !sweeping && !queue_full;

  // last page index, length 0 keeps its head page
  always_comb begin
    insert_last = 2'd0;
    if (insert.length > LEN_BITS'(3 * PAGE_WORDS))      insert_last = 2'd3;
    else if (insert.length > LEN_BITS'(2 * PAGE_WORDS)) insert_last = 2'd2;
    else if (insert.length > LEN_BITS'(PAGE_WORDS))     insert_last = 2'd1;
  end

  // an orphan is reported with ID 0
  always_ff @(posedge clk)
    if (queue_push)
      queue[queue_write[QUEUE_BITS-1:0]] <= '{l1id: insert.id_valid ? insert.l1id : 32'd0,
                                              pages: insert_pages, last: insert_last, arrival: now};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      page_index  <= '0;
    end else begin
      if (queue_push) queue_write <= queue_write + 1'b1;
      if (queue_pop) begin
        if (page_index == queue_head.last) begin
          page_index <= '0;
          queue_read <= queue_read + 1'b1;
        end else begin
          page_index <= page_index + 1'b1;
        end
      end
    end

  // ==========================================================================
  // Port use
  // ==========================================================================
  // Port A takes the sweep, a free, or else an insert page. Port B takes a
  // reported mark, an insert page while port A frees, or else a scan read.
  logic                 mark_pending;
  logic [PAGE_BITS-1:0] mark_address;
  logic [TIME_BITS-1:0] mark_arrival;
  logic                 mark_write;
  logic                 mark_cancel;

  logic                 a_write;
  logic [PAGE_BITS-1:0] a_address;
  age_entry_t           a_data;
  logic                 b_write;
  logic [PAGE_BITS-1:0] b_address;
  age_entry_t           b_data;
  logic                 scan_issue;
  logic [PAGE_BITS-1:0] scan_address;
  age_entry_t           insert_entry;

  assign mark_cancel  = mark_pending && free_seen && free_address == mark_address;
  assign mark_write   = mark_pending && !mark_cancel;
  assign queue_pop    = queue_ready && !sweeping && !(free_seen && mark_write);
  assign scan_issue   = !sweeping && !mark_write && !(free_seen && queue_ready);
  assign insert_entry = '{valid: 1'b1, head: page_index == 2'd0, reported: 1'b0,
                          arrival: queue_head.arrival};

  always_comb begin
    a_write   = 1'b0;
    a_address = queue_page;
    a_data    = insert_entry;
    if (sweeping) begin
      a_write   = 1'b1;
      a_address = sweep_address;
      a_data    = EMPTY_ENTRY;
    end else if (free_seen) begin
      a_write   = 1'b1;
      a_address = free_address;
      a_data    = EMPTY_ENTRY;
    end else if (queue_ready) begin
      a_write   = 1'b1;
    end
  end

  always_comb begin
    b_write   = 1'b0;
    b_address = scan_address;
    b_data    = insert_entry;
    if (mark_write) begin
      b_write   = 1'b1;
      b_address = mark_address;
      b_data    = '{valid: 1'b1, head: 1'b1, reported: 1'b1, arrival: mark_arrival};
    end else if (free_seen && queue_ready) begin
      b_write   = 1'b1;
      b_address = queue_page;
    end
  end

  // ==========================================================================
  // Arrival table
  // ==========================================================================
  // Both ports write, which yosys does not infer, so the block RAM cell is
  // instantiated. Port A reads before it writes, so a free returns the entry
  // it clears. The ports never write one page in one cycle, and a scan read
  // of a page that port A writes in the same cycle is dropped.
  age_entry_t a_read;
  age_entry_t b_read;

`ifdef SYNTHESIS
  logic [17:0] a_bits, b_bits, a_read_bits, b_read_bits;
  logic [13:0] a_ram_address, b_ram_address;

  // x18 mode: address in bits 13:4, byte enables in bits 1:0
  assign a_bits        = a_data;
  assign b_bits        = b_data;
  assign a_ram_address = {a_address, 4'b0011};
  assign b_ram_address = {b_address, 4'b0011};
  assign a_read        = a_read_bits;
  assign b_read        = b_read_bits;

  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("NOREG"),
    .WRITEMODE_A  ("READBEFOREWRITE"),
    .WRITEMODE_B  ("NORMAL"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED")
  ) age_table (
    .DIA17(a_bits[17]), .DIA16(a_bits[16]), .DIA15(a_bits[15]), .DIA14(a_bits[14]),
    .DIA13(a_bits[13]), .DIA12(a_bits[12]), .DIA11(a_bits[11]), .DIA10(a_bits[10]),
    .DIA9(a_bits[9]), .DIA8(a_bits[8]), .DIA7(a_bits[7]), .DIA6(a_bits[6]),
    .DIA5(a_bits[5]), .DIA4(a_bits[4]), .DIA3(a_bits[3]), .DIA2(a_bits[2]),
    .DIA1(a_bits[1]), .DIA0(a_bits[0]), .ADA13(a_ram_address[13]), .ADA12(a_ram_address[12]),
    .ADA11(a_ram_address[11]), .ADA10(a_ram_address[10]), .ADA9(a_ram_address[9]), .ADA8(a_ram_address[8]),
    .ADA7(a_ram_address[7]), .ADA6(a_ram_address[6]), .ADA5(a_ram_address[5]), .ADA4(a_ram_address[4]),
    .ADA3(a_ram_address[3]), .ADA2(a_ram_address[2]), .ADA1(a_ram_address[1]), .ADA0(a_ram_address[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(a_write),
    .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(a_read_bits[17]), .DOA16(a_read_bits[16]), .DOA15(a_read_bits[15]), .DOA14(a_read_bits[14]),
    .DOA13(a_read_bits[13]), .DOA12(a_read_bits[12]), .DOA11(a_read_bits[11]), .DOA10(a_read_bits[10]),
    .DOA9(a_read_bits[9]), .DOA8(a_read_bits[8]), .DOA7(a_read_bits[7]), .DOA6(a_read_bits[6]),
    .DOA5(a_read_bits[5]), .DOA4(a_read_bits[4]), .DOA3(a_read_bits[3]), .DOA2(a_read_bits[2]),
    .DOA1(a_read_bits[1]), .DOA0(a_read_bits[0]), .DIB17(b_bits[17]), .DIB16(b_bits[16]),
    .DIB15(b_bits[15]), .DIB14(b_bits[14]), .DIB13(b_bits[13]), .DIB12(b_bits[12]),
    .DIB11(b_bits[11]), .DIB10(b_bits[10]), .DIB9(b_bits[9]), .DIB8(b_bits[8]),
    .DIB7(b_bits[7]), .DIB6(b_bits[6]), .DIB5(b_bits[5]), .DIB4(b_bits[4]),
    .DIB3(b_bits[3]), .DIB2(b_bits[2]), .DIB1(b_bits[1]), .DIB0(b_bits[0]),
    .ADB13(b_ram_address[13]), .ADB12(b_ram_address[12]), .ADB11(b_ram_address[11]), .ADB10(b_ram_address[10]),
    .ADB9(b_ram_address[9]), .ADB8(b_ram_address[8]), .ADB7(b_ram_address[7]), .ADB6(b_ram_address[6]),
    .ADB5(b_ram_address[5]), .ADB4(b_ram_address[4]), .ADB3(b_ram_address[3]), .ADB2(b_ram_address[2]),
    .ADB1(b_ram_address[1]), .ADB0(b_ram_address[0]), .CEB(1'b1), .OCEB(1'b1),
    .CLKB(clk), .WEB(b_write), .RSTB(1'b0), .CSB2(1'b0),
    .CSB1(1'b0), .CSB0(1'b0), .DOB17(b_read_bits[17]), .DOB16(b_read_bits[16]),
    .DOB15(b_read_bits[15]), .DOB14(b_read_bits[14]), .DOB13(b_read_bits[13]), .DOB12(b_read_bits[12]),
    .DOB11(b_read_bits[11]), .DOB10(b_read_bits[10]), .DOB9(b_read_bits[9]), .DOB8(b_read_bits[8]),
    .DOB7(b_read_bits[7]), .DOB6(b_read_bits[6]), .DOB5(b_read_bits[5]), .DOB4(b_read_bits[4]),
    .DOB3(b_read_bits[3]), .DOB2(b_read_bits[2]), .DOB1(b_read_bits[1]), .DOB0(b_read_bits[0])
  );
`else
  logic [$bits(age_entry_t)-1:0] table_ram [PAGES];

  /* verilator lint_off MULTIDRIVEN */
  always @(posedge clk) begin
    if (a_write) table_ram[a_address] <= a_data;
    a_read <= table_ram[a_address];
  end

  always @(posedge clk) begin
    if (b_write) table_ram[b_address] <= b_data;
    else         b_read <= table_ram[b_address];
  end
  /* verilator lint_on MULTIDRIVEN */
`endif

  // ==========================================================================
  // Level-1 ID table
  // ==========================================================================
  // The ID of a head page is written in the cycle in which its arrival entry
  // is written, through whichever port takes the page. A scan stage reads it
  // two cycles after the arrival entry. A page is written again only after a
  // free, and a free after the entry read kills the stage, so the ID read
  // belongs to the entry read. A page written in the cycle of its ID read was
  // free at its entry read and is no candidate, so the table needs no
  // collision logic.
  (* no_rw_check *) logic [31:0] id_table [PAGES];
  logic                 id_write;
  logic [PAGE_BITS-1:0] id_read_address;
  logic [31:0]          id_read;

  assign id_write = queue_pop && page_index == 2'd0;

  always_ff @(posedge clk) begin
    if (id_write) id_table[queue_page] <= queue_head.l1id;
    id_read <= id_table[id_read_address];
  end

  // ==========================================================================
  // Scan pipeline
  // ==========================================================================
  // A stage is killed when a free reaches its page after the read, or when
  // port A writes the page in the cycle of the read.
  logic                 read_valid;
  logic [PAGE_BITS-1:0] read_address;
  logic                 read_kill;

  logic                 age_valid;
  logic [PAGE_BITS-1:0] age_address;
  logic                 age_kill;
  logic                 age_candidate;
  logic [TIME_BITS-1:0] age_arrival;

  logic                 test_valid;
  logic [PAGE_BITS-1:0] test_address;
  logic                 test_kill;
  logic                 test_candidate;
  logic [TIME_BITS-1:0] test_arrival;
  logic [TIME_BITS-1:0] test_age;
  logic                 found;
  logic                 report;

  assign found  = test_valid && test_candidate && enabled && test_age > limit && !test_kill
                  && !(free_seen && free_address == test_address);
  assign report = found && aged_ready && !aged_valid;

  assign id_read_address = age_address;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      scan_address <= '0;
      read_valid   <= 1'b0;
      age_valid    <= 1'b0;
      test_valid   <= 1'b0;
    end else begin
      if (scan_issue) scan_address <= scan_address + 1'b1;
      read_valid <= scan_issue;
      age_valid  <= read_valid;
      test_valid <= age_valid;
    end

  // stage payload, qualified by the valid bits
  always_ff @(posedge clk) begin
    // read
    read_address <= scan_address;
    read_kill    <= a_write && a_address == scan_address;

    // entry
    age_address   <= read_address;
    age_kill      <= read_kill || (free_seen && free_address == read_address);
    age_candidate <= b_read.valid && b_read.head && !b_read.reported;
    age_arrival   <= b_read.arrival;

    // age
    test_address   <= age_address;
    test_kill      <= age_kill || (free_seen && free_address == age_address);
    test_candidate <= age_candidate;
    test_arrival   <= age_arrival;
    test_age       <= now - age_arrival;
  end

  // ==========================================================================
  // Report and mark
  // ==========================================================================
  // The ready input already counts the report held one stage ahead of the
  // register block, but not the one still on these outputs, so a report
  // waits while aged_valid is high. A found fragment that is not taken
  // stays unmarked and is found again by the next pass.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      aged_valid   <= 1'b0;
      mark_pending <= 1'b0;
    end else begin
      aged_valid   <= report;
      mark_pending <= report;
    end

  // The report holds until the next one, at least two cycles, so the one
  // register stage in front of the register block can take aged_valid alone.
  always_ff @(posedge clk)
    if (report) begin
      aged_page    <= test_address;
      aged_id      <= id_read;
      aged_age     <= test_age;
      mark_address <= test_address;
      mark_arrival <= test_arrival;
    end

  // ==========================================================================
  // Held count
  // ==========================================================================
  // A free that meets the mark write of its own page cancels the write, and
  // the entry read back in that cycle is not used. The block RAM output is
  // registered before the count, which lowers the count one cycle later.
  logic free_check;
  logic free_cancelled;
  logic held_release;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_check     <= 1'b0;
      free_cancelled <= 1'b0;
      held_release   <= 1'b0;
      aged_held      <= '0;
    end else begin
      free_check     <= free_seen;
      free_cancelled <= mark_cancel;
      held_release   <= free_check && (free_cancelled || (a_read.valid && a_read.head && a_read.reported));
      aged_held      <= aged_held + 11'(report) - 11'(held_release);
    end

endmodule

// ============================================================================
// Block RAM cell
// ============================================================================
// The cell library that synthesis reads does not declare DP16KD, so its
// ports are declared here for synthesis only. Simulation uses the array.
`ifdef SYNTHESIS
(* blackbox *)
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string GSR          = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
               DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
               ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
               DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
               DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
               ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
               DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
