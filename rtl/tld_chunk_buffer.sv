// One context's 256 buffer lines of 128 bits in two 64-bit macros that share
// one port. A read from the aligner always takes the port, the one-line write
// buffer comes next and the beat in the prefetcher's R register last. A beat
// that finds the port busy waits in the write buffer, and a line's valid and
// error bits are set when the line reaches the macros.
module tld_chunk_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_line,
  input  logic [127:0] write_data,
  input  logic         write_error,
  output logic         buffer_full,
  output logic         buffer_full_next,

  input  logic         slot_clear_valid,
  input  logic [5:0]   slot_clear_slot,
  input  logic         ring_clear_main,
  input  logic         ring_clear_segment,

  input  logic         read_valid,
  input  logic [7:0]   read_line,
  output logic [127:0] read_data,

  output logic [255:0] line_valid,
  output logic [255:0] line_error
);

  logic         beat_held;
  logic [7:0]   buffer_line;
  logic [127:0] buffer_data;
  logic         buffer_error;
  logic         buffer_clock;

  logic         incoming;
  logic         incoming_cleared;
  logic         buffer_cleared;
  logic         incoming_keep;
  logic         buffer_keep;
  logic         buffer_stays;
  logic         buffer_load;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_line;
  logic [7:0]   written_line;
  logic [127:0] macro_data;
  logic         macro_error;
  logic [255:0] line_set;
  logic [255:0] line_clear;

  // Clears of this cycle drop the lines they cover
  assign incoming_cleared = (slot_clear_valid & (write_line[7:2] == slot_clear_slot))
                          | (ring_clear_segment & (write_line[7:6] == 2'b11))
                          | (ring_clear_main & (write_line[7:6] != 2'b11));
  assign buffer_cleared = (slot_clear_valid & (buffer_line[7:2] == slot_clear_slot))
                        | (ring_clear_segment & (buffer_line[7:6] == 2'b11))
                        | (ring_clear_main & (buffer_line[7:6] != 2'b11));

  // Port arbitration
  // A beat that meets a read while the buffer is full stays in the R
  // register (beat_held). That register cannot change meanwhile, because
  // m_axi_rready is low whenever buffer_full is high.
  assign incoming = write_valid | beat_held;
  assign incoming_keep = incoming & ~incoming_cleared;
  assign buffer_keep = buffer_full & ~buffer_cleared;
  assign buffer_stays = buffer_keep & read_valid;

  // The buffer register alone selects the write source, to keep the clear
  // compare off the 137-bit select. A beat that comes while the buffer is
  // being dropped goes through the buffer.
  assign macro_write = ~read_valid & (buffer_full ? buffer_keep : incoming_keep);
  assign macro_enable = read_valid | macro_write;
  assign written_line = buffer_full ? buffer_line : write_line;
  assign macro_line = read_valid ? read_line : written_line;
  assign macro_data = buffer_full ? buffer_data : write_data;
  assign macro_error = buffer_full ? buffer_error : write_error;

  // Write buffer
  assign buffer_load = incoming_keep & ~buffer_stays & (read_valid | buffer_full);
  assign buffer_full_next = buffer_stays | buffer_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
      beat_held <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      beat_held <= incoming_keep & buffer_stays;
    end
  end

  tld_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_line <= write_line;
    buffer_data <= write_data;
    buffer_error <= write_error;
  end

  // Macro pair
  tld_sram_256x64 u_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_line),
    .write_data (macro_data[63:0]),
    .read_data  (read_data[63:0])
  );

  tld_sram_256x64 u_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_line),
    .write_data (macro_data[127:64]),
    .read_data  (read_data[127:64])
  );

  // Line valid and error bits
  always_comb begin
    for (int i = 0; i < 256; i++) begin
      line_set[i] = macro_write & (written_line == 8'(i));
      line_clear[i] = (slot_clear_valid & (slot_clear_slot == 6'(i / 4)))
                    | (i >= 192 ? ring_clear_segment : ring_clear_main);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= '0;
      line_error <= '0;
    end else begin
      line_valid <= (line_valid | line_set) & ~line_clear;
      line_error <= (line_error | (line_set & {256{macro_error}})) & ~line_clear;
    end
  end

endmodule
