// ============================================================================
// spi_engine.sv : SPI mode 0 command frames for the flash
// ============================================================================
module spi_engine #(
  parameter int SCK_DIVIDE = 4
) (
  input  logic        clk,
  input  logic        rst,

  // frame request, held by the caller until done
  input  logic        start,
  input  logic [7:0]  opcode,
  input  logic        with_address,
  input  logic [23:0] address,
  input  logic [2:0]  dummy_bytes,
  input  logic [24:0] data_bytes,
  output logic        ready,
  output logic        done,

  // data phase
  output logic        data_take,
  output logic [7:0]  data_index,
  input  logic [7:0]  write_data,
  output logic        read_valid,
  output logic [7:0]  read_data,

  output logic        spi_sck,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso
);
  localparam int HALF            = SCK_DIVIDE / 2;
  localparam int PHASE_BITS      = $clog2(SCK_DIVIDE);
  localparam int DESELECT_CYCLES = 4;

  if (SCK_DIVIDE < 4 || SCK_DIVIDE % 2 != 0) begin : g_divide_check
    $error("spi_engine: SCK_DIVIDE must be even and at least 4");
  end

  logic                  active;
  logic [PHASE_BITS-1:0] phase;
  logic [2:0]            bit_count;
  logic [6:0]            tx_shift;
  logic [6:0]            rx_shift;
  logic                  miso_capture;
  logic [3:0]            header_position;
  logic [24:0]           data_left;
  logic                  byte_is_data;
  logic [1:0]            gap;

  // ==========================================================================
  // Next byte of the frame
  // ==========================================================================
  logic [3:0] header_length;
  logic [3:0] next_position;
  logic       more_header;
  logic [7:0] header_byte;
  logic       byte_end;

  always_comb begin
    header_length = 4'd1 + (with_address ? 4'd3 : 4'd0) + 4'(dummy_bytes);
    next_position = header_position + 1'b1;
    more_header   = next_position < header_length;
    header_byte   = 8'h00;
    if (with_address)
      case (next_position)
        4'd1:    header_byte = address[23:16];
        4'd2:    header_byte = address[15:8];
        4'd3:    header_byte = address[7:0];
        default: header_byte = 8'h00;
      endcase
  end

  assign byte_end  = active && phase == PHASE_BITS'(SCK_DIVIDE - 1) && bit_count == 3'd7;
  assign data_take = byte_end && !more_header && data_left != 0;
  assign ready     = !active && gap == 0;

  // ==========================================================================
  // Clock, select and shift registers
  // ==========================================================================
  // MOSI and CS change with the falling SCK edge. MISO is captured on every
  // cycle, and the capture of the cycle that raises SCK is the one shifted in,
  // two register cycles after the flash launched it.
  always_ff @(posedge clk)
    miso_capture <= spi_miso;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active          <= 1'b0;
      spi_cs_n        <= 1'b1;
      spi_sck         <= 1'b0;
      spi_mosi        <= 1'b0;
      phase           <= '0;
      bit_count       <= '0;
      tx_shift        <= '0;
      header_position <= '0;
      data_left       <= '0;
      data_index      <= '0;
      byte_is_data    <= 1'b0;
      gap             <= 2'(DESELECT_CYCLES - 1);
      done            <= 1'b0;
    end else begin
      done <= 1'b0;
      if (gap != 0) gap <= gap - 1'b1;

      if (!active) begin
        if (start && ready) begin
          active          <= 1'b1;
          spi_cs_n        <= 1'b0;
          spi_mosi        <= opcode[7];
          tx_shift        <= opcode[6:0];
          phase           <= '0;
          bit_count       <= '0;
          header_position <= '0;
          data_left       <= data_bytes;
          data_index      <= '0;
          byte_is_data    <= 1'b0;
        end
      end else begin
        phase <= phase == PHASE_BITS'(SCK_DIVIDE - 1) ? '0 : phase + 1'b1;
        if (phase == PHASE_BITS'(HALF - 1)) spi_sck <= 1'b1;

        if (phase == PHASE_BITS'(SCK_DIVIDE - 1)) begin
          spi_sck   <= 1'b0;
          bit_count <= bit_count + 1'b1;
          if (bit_count != 3'd7) begin
            spi_mosi <= tx_shift[6];
            tx_shift <= {tx_shift[5:0], 1'b0};
          end else if (more_header) begin
            spi_mosi        <= header_byte[7];
            tx_shift        <= header_byte[6:0];
            header_position <= next_position;
          end else if (data_left != 0) begin
            spi_mosi     <= write_data[7];
            tx_shift     <= write_data[6:0];
            data_left    <= data_left - 1'b1;
            data_index   <= data_index + 1'b1;
            byte_is_data <= 1'b1;
          end else begin
            active   <= 1'b0;
            spi_cs_n <= 1'b1;
            gap      <= 2'(DESELECT_CYCLES - 1);
            done     <= 1'b1;
          end
        end
      end
    end

  // received bytes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_shift   <= '0;
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= 1'b0;
      if (active && phase == PHASE_BITS'(HALF)) begin
        rx_shift <= {rx_shift[5:0], miso_capture};
        if (bit_count == 3'd7) begin
          read_valid <= byte_is_data;
          read_data  <= {rx_shift, miso_capture};
        end
      end
    end

endmodule
