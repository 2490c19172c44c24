// ============================================================================
// spi_flash_model_tb.sv : SPI flash model against a bit-banged master
// ============================================================================
`timescale 1ns/1ps

module spi_flash_model_tb;

  // Busy times are divided by 100, so a page program takes 4 us, a sector
  // erase 450 us and a block erase 1.5 ms.
  localparam real         TIME_SCALE = 100.0;
  localparam logic [63:0] UNIQUE_ID  = 64'h0123_4567_89AB_CDEF;

  typedef logic [7:0] bytes_t [$];

  // ==========================================================================
  // Results
  // ==========================================================================
  `include "spec_harness.svh"

  // ==========================================================================
  // Flash
  // ==========================================================================
  logic sck    = 1'b0;
  logic cs_n   = 1'b1;
  logic mosi   = 1'b0;
  wire  miso;

  spi_flash_model #(.UNIQUE_ID(UNIQUE_ID), .TIME_SCALE(TIME_SCALE)) flash (
    .sck, .cs_n, .mosi, .miso, .wp_n(1'b1), .hold_n(1'b1)
  );

  // ==========================================================================
  // Bit-banged master
  // ==========================================================================
  real half_ns;        // SCK half period
  real mosi_delay_ns;  // falling SCK to MOSI change
  real mosi_early_ns;  // MOSI changes this long before falling SCK instead
  real sample_ns;      // falling SCK to MISO sample, negative for the rise
  real hold_ns;        // last falling SCK to CS rise
  real deselect_ns;    // CS high after the transfer
  int  stop_bits;      // CS rises after this many bits, 0 for all

  function automatic void default_timing();
    half_ns       = 40.0;
    mosi_delay_ns = 0.0;
    mosi_early_ns = 0.0;
    sample_ns     = -1.0;
    hold_ns       = 40.0;
    deselect_ns   = 100.0;
    stop_bits     = 0;
  endfunction

  task automatic transfer(input bytes_t out_bytes, input int read_bytes, output bytes_t in_bytes);
    int         total;
    logic [7:0] out_byte;
    logic [7:0] in_byte;
    logic       sampled;
    total    = 8 * (out_bytes.size() + read_bytes);
    if (stop_bits > 0 && stop_bits < total) total = stop_bits;
    in_bytes = {};
    cs_n     = 1'b0;
    for (int n = 0; n < total; n++) begin
      out_byte = n / 8 < out_bytes.size() ? out_bytes[n / 8] : 8'h00;
      fork
        if (mosi_early_ns <= 0.0 || n == 0) begin #(mosi_delay_ns); mosi = out_byte[7 - n % 8]; end
        if (sample_ns >= 0.0) begin #(sample_ns); sampled = miso; end
        #(half_ns);
      join
      if (sample_ns < 0.0) sampled = miso;
      sck = 1'b1;
      in_byte = {in_byte[6:0], sampled};
      if (n % 8 == 7 && n / 8 >= out_bytes.size()) in_bytes.push_back(in_byte);
      if (mosi_early_ns > 0.0 && n + 1 < total) begin
        out_byte = (n + 1) / 8 < out_bytes.size() ? out_bytes[(n + 1) / 8] : 8'h00;
        #(half_ns - mosi_early_ns);
        mosi = out_byte[7 - (n + 1) % 8];
        #(mosi_early_ns);
      end else begin
        #(half_ns);
      end
      sck = 1'b0;
    end
    #(hold_ns);
    cs_n = 1'b1;
    #(deselect_ns);
  endtask

  task automatic send(input bytes_t out_bytes);
    bytes_t ignored;
    transfer(out_bytes, 0, ignored);
  endtask

  task automatic read_status(output logic [7:0] status);
    bytes_t in_bytes;
    transfer('{8'h05}, 1, in_bytes);
    status = in_bytes[0];
  endtask

  task automatic read_data(input logic [23:0] address, input int count, output bytes_t in_bytes);
    transfer('{8'h03, address[23:16], address[15:8], address[7:0]}, count, in_bytes);
  endtask

  task automatic write_enable();
    send('{8'h06});
  endtask

  task automatic program_page(input logic [23:0] address, input bytes_t data);
    bytes_t out_bytes;
    out_bytes = '{8'h02, address[23:16], address[15:8], address[7:0]};
    foreach (data[i]) out_bytes.push_back(data[i]);
    send(out_bytes);
  endtask

  task automatic erase(input logic [7:0] command, input logic [23:0] address);
    send('{command, address[23:16], address[15:8], address[7:0]});
  endtask

  function automatic logic [63:0] bytes_to_word(bytes_t data);
    logic [63:0] value = '0;
    foreach (data[i]) value = {value[55:0], data[i]};
    return value;
  endfunction

  // returns the time from the call until busy clears
  task automatic wait_ready(output realtime waited);
    logic [7:0] status;
    realtime    start;
    start = $realtime;
    do read_status(status); while (status[0]);
    waited = $realtime - start;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  initial begin
    bytes_t     in_bytes;
    bytes_t     data;
    logic [7:0] status;
    realtime    waited;
    realtime    held_from;
    int         errors_before;
    int         cuts_before;

    default_timing();
    #200;

    // identification
    transfer('{8'h9F}, 3, in_bytes);
    check({in_bytes[0], in_bytes[1], in_bytes[2]} == 24'hEF4018,
          $sformatf("9Fh read %02h %02h %02h", in_bytes[0], in_bytes[1], in_bytes[2]));
    transfer('{8'h4B, 8'h00, 8'h00, 8'h00, 8'h00}, 8, in_bytes);
    check(bytes_to_word(in_bytes) == UNIQUE_ID, $sformatf("4Bh read %p", in_bytes));
    check(miso === 1'bz || !flash.miso_enable, "MISO driven while deselected");

    // write enable latch
    read_status(status);
    check(status == 8'h00, $sformatf("status %02h after power-up", status));
    write_enable();
    read_status(status);
    check(status == 8'h02, $sformatf("status %02h after 06h", status));
    send('{8'h04});
    read_status(status);
    check(status == 8'h00, $sformatf("status %02h after 04h", status));

    // preload and read at 50 MHz
    flash.preload_words(24'h40_0100, '{32'h0102_0304, 32'hA5B6_C7D8});
    check(flash.peek_byte(24'h40_0100) == 8'h01 && flash.peek_byte(24'h40_0107) == 8'hD8,
          "preload_words byte order");
    half_ns = 10.0;
    hold_ns = 10.0;
    read_data(24'h40_00FE, 12, in_bytes);
    default_timing();
    check(in_bytes[0] == 8'hFF && in_bytes[2] == 8'h01 && in_bytes[9] == 8'hD8 && in_bytes[11] == 8'hFF,
          $sformatf("read at 50 MHz %p", in_bytes));

    // MISO invalid until tCLQV
    half_ns   = 40.0;
    sample_ns = 6.9;
    transfer('{8'h9F}, 3, in_bytes);
    check({in_bytes[0], in_bytes[1], in_bytes[2]} != 24'hEF4018, "MISO valid before tCLQV");
    sample_ns = 7.1;
    transfer('{8'h9F}, 3, in_bytes);
    check({in_bytes[0], in_bytes[1], in_bytes[2]} == 24'hEF4018, "MISO not valid at tCLQV");
    default_timing();

    // program, clearing bits only
    flash.preload_byte(24'h40_0010, 8'hF0);
    write_enable();
    program_page(24'h40_0010, '{8'h3C, 8'h11, 8'h22});
    read_status(status);
    check(status == 8'h03, $sformatf("status %02h while programming", status));
    wait_ready(waited);
    check(waited > 3500 && waited < 4500, $sformatf("program busy for %0t", waited));
    read_status(status);
    check(status == 8'h00, $sformatf("status %02h after program", status));
    read_data(24'h40_0010, 3, in_bytes);
    check(in_bytes[0] == 8'h30 && in_bytes[1] == 8'h11 && in_bytes[2] == 8'h22,
          $sformatf("programmed bytes %p", in_bytes));

    // page wrap
    write_enable();
    program_page(24'h40_02FE, '{8'hA1, 8'hA2, 8'hA3, 8'hA4});
    wait_ready(waited);
    check(flash.peek_byte(24'h40_02FE) == 8'hA1 && flash.peek_byte(24'h40_02FF) == 8'hA2 &&
          flash.peek_byte(24'h40_0200) == 8'hA3 && flash.peek_byte(24'h40_0201) == 8'hA4 &&
          flash.peek_byte(24'h40_0300) == 8'hFF, "program wraps inside the page");

    // sector and block erase
    flash.preload_byte(24'h40_1000, 8'h55);
    flash.preload_byte(24'h41_0000, 8'h66);
    write_enable();
    erase(8'h20, 24'h40_0123);
    wait_ready(waited);
    check(waited > 440_000 && waited < 460_000, $sformatf("sector erase busy for %0t", waited));
    check(flash.range_blank(24'h40_0000, 4096) && flash.peek_byte(24'h40_1000) == 8'h55,
          "sector erase range");
    write_enable();
    erase(8'hD8, 24'h40_0000);
    wait_ready(waited);
    check(waited > 1_490_000 && waited < 1_510_000, $sformatf("block erase busy for %0t", waited));
    check(flash.range_blank(24'h40_0000, 65536) && flash.peek_byte(24'h41_0000) == 8'h66,
          "block erase range");
    check(flash.programs == 2 && flash.sector_erases == 1 && flash.block_erases == 1,
          "operation counters");

    // busy held by the testbench, ended by the later of two ends
    held_from = $realtime;
    flash.hold_busy(10us);
    write_enable();
    erase(8'h20, 24'h40_0000);
    check(flash.errors == 2, "write enable and erase while held busy not flagged");
    wait_ready(waited);
    check($realtime - held_from > 10_000 && $realtime - held_from < 12_900,
          $sformatf("held busy for 10 us, ready seen after %0t", $realtime - held_from));
    held_from = $realtime;
    flash.hold_busy(3us);
    flash.hold_busy(8us);
    flash.hold_busy(1us);
    wait_ready(waited);
    check($realtime - held_from > 8_000 && $realtime - held_from < 10_900,
          $sformatf("held busy for 8 us, ready seen after %0t", $realtime - held_from));
    flash.errors = 0;

    // a read may end anywhere
    stop_bits = 8 * 4 + 3;
    read_data(24'h41_0000, 2, in_bytes);
    default_timing();
    check(flash.errors == 0, $sformatf("%0d model errors on correct sequences", flash.errors));

    // ========================================================================
    // Wrong sequences, each must be flagged
    // ========================================================================
    errors_before = flash.errors;
    program_page(24'h40_0000, '{8'h00});
    check(flash.errors == errors_before + 1, "program without write enable not flagged");
    check(flash.peek_byte(24'h40_0000) == 8'hFF, "program without write enable changed the array");

    errors_before = flash.errors;
    erase(8'h20, 24'h41_0000);
    check(flash.errors == errors_before + 1, "erase without write enable not flagged");
    check(flash.peek_byte(24'h41_0000) == 8'h66, "erase without write enable changed the array");

    write_enable();
    program_page(24'h40_0000, '{8'h12});
    errors_before = flash.errors;
    read_data(24'h40_0000, 1, in_bytes);
    check(flash.errors == errors_before + 1, "read while busy not flagged");
    wait_ready(waited);
    write_enable();
    erase(8'h20, 24'h40_0000);
    errors_before = flash.errors;
    write_enable();
    check(flash.errors == errors_before + 1, "write enable while busy not flagged");
    wait_ready(waited);

    errors_before = flash.errors;
    cuts_before   = flash.cut_commands;
    write_enable();
    stop_bits = 8 * 5 + 3;
    program_page(24'h40_0400, '{8'h00, 8'h00});
    default_timing();
    check(flash.errors == errors_before + 1 && flash.cut_commands == cuts_before + 1,
          "program ended off a byte boundary not flagged");
    check(flash.peek_byte(24'h40_0400) == 8'hFF, "cut program changed the array");

    errors_before = flash.errors;
    cuts_before   = flash.cut_commands;
    flash.allow_cut = 1'b1;
    stop_bits = 8 * 2;
    erase(8'h20, 24'h40_0000);
    default_timing();
    flash.allow_cut = 1'b0;
    check(flash.errors == errors_before && flash.cut_commands == cuts_before + 1,
          "allowed cut of an erase counted wrongly");
    read_status(status);
    check(status == 8'h02, $sformatf("status %02h after a cut erase", status));
    send('{8'h04});

    errors_before = flash.errors;
    half_ns = 8.0;
    hold_ns = 8.0;
    read_data(24'h40_0000, 1, in_bytes);
    default_timing();
    check(flash.errors > errors_before, "03h at 62.5 MHz not flagged");

    errors_before = flash.errors;
    half_ns       = 10.0;
    mosi_delay_ns = 9.0;
    transfer('{8'h9F}, 3, in_bytes);
    default_timing();
    check(flash.errors > errors_before, "MOSI setup of 1 ns not flagged");

    errors_before = flash.errors;
    mosi_early_ns = 6.0;
    half_ns       = 10.0;
    transfer('{8'h9F}, 3, in_bytes);
    default_timing();
    check(flash.errors > errors_before, "MOSI hold of 4 ns not flagged");

    errors_before = flash.errors;
    write_enable();
    deselect_ns = 30.0;
    erase(8'h20, 24'h40_0000);
    read_status(status);
    default_timing();
    check(flash.errors == errors_before + 1, "deselect of 30 ns after an erase not flagged");
    wait_ready(waited);

    errors_before = flash.errors;
    send('{8'hAB});
    check(flash.errors == errors_before + 1, "unknown command not flagged");

    $display("model errors %0d, all expected", flash.errors);
    finish_run();
  end

  initial time_out(50ms);

endmodule
