// Clock gating checks, bound by module name so that revisions 1.1 and 1.2 take the same file

// Chunk buffer: line state, macro pair and its clock
module tld_chunk_buffer_gate_check (
  input logic         clk,
  input logic         reset,
  input logic         write_valid,
  input logic         beat_held,
  input logic         buffer_full,
  input logic         slot_clear_valid,
  input logic         ring_clear_main,
  input logic         ring_clear_segment,
  input logic         read_valid,
  input logic         macro_enable,
  input logic         macro_write,
  input logic         macro_error,
  input logic [255:0] line_set,
  input logic [255:0] line_clear,
  input logic [255:0] line_valid,
  input logic [255:0] line_error,
  input logic         low_clock,
  input logic         high_clock
);

  logic         line_terms;
  logic         reset_seen = 1'b0;
  logic         last_terms;
  logic         last_reset;
  logic         last_error_bit;
  logic [255:0] last_set;
  logic [255:0] last_clear;
  logic [255:0] last_valid;
  logic [255:0] last_error;
  logic [255:0] expected_valid;
  logic [255:0] expected_error;

  // Enable terms of the line-state gate, all from registers or inputs
  assign line_terms = reset | write_valid | beat_held | buffer_full | slot_clear_valid
                    | ring_clear_main | ring_clear_segment;

  assign expected_valid = last_reset ? '0 : (last_valid | last_set) & ~last_clear;
  assign expected_error = last_reset ? '0 : (last_error | (last_set & {256{last_error_bit}})) & ~last_clear;

  always @(posedge clk) begin
    if (reset_seen) begin
      // line state
      if (last_terms === 1'b0) begin
        assert (line_valid === last_valid && line_error === last_error)
          else $error("GATE FAIL: %m: line state changed while its enable terms were low");
      end
      assert (line_valid === expected_valid && line_error === expected_error)
        else $error("GATE FAIL: %m: line state missed a set, clear or reset (%0d valid and %0d error bits differ)",
                    $countones(line_valid ^ expected_valid), $countones(line_error ^ expected_error));

      // macro pair port
      assert (macro_write !== 1'b1 || macro_enable === 1'b1)
        else $error("GATE FAIL: %m: macro write due with ce_in low");
      assert (line_set === '0 || (macro_enable === 1'b1 && macro_write === 1'b1))
        else $error("GATE FAIL: %m: line set without a macro write");
      assert (read_valid !== 1'b1 || (macro_enable === 1'b1 && macro_write === 1'b0))
        else $error("GATE FAIL: %m: aligner read without a macro read");
    end

    last_terms <= line_terms;
    last_reset <= reset;
    last_error_bit <= macro_error;
    last_set <= line_set;
    last_clear <= line_clear;
    last_valid <= line_valid;
    last_error <= line_error;
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Both macros' clock pins rise at every edge with ce_in high
  logic        enable_sampled = 1'b0;
  int unsigned low_edges = 0;
  int unsigned high_edges = 0;
  int unsigned low_mark = 0;
  int unsigned high_mark = 0;

  always @(posedge low_clock) low_edges <= low_edges + 1;
  always @(posedge high_clock) high_edges <= high_edges + 1;

  always @(posedge clk) begin
    enable_sampled <= reset_seen && macro_enable === 1'b1;
  end

  always @(negedge clk) begin
    if (enable_sampled) begin
      assert (low_edges != low_mark && high_edges != high_mark)
        else $error("GATE FAIL: %m: macro clock did not rise at an edge with ce_in high");
    end
    low_mark = low_edges;
    high_mark = high_edges;
  end

endmodule

// Aligner: a pair's read data is taken only in the cycle after the pair was read
module tld_arrival_gate_check #(
  parameter int CONTEXTS = 8
) (
  input logic                clk,
  input logic                reset,
  input logic [CONTEXTS-1:0] pending_context,
  input logic [CONTEXTS-1:0] pair_enable,
  input logic [CONTEXTS-1:0] pair_write
);

  logic                reset_seen = 1'b0;
  logic [CONTEXTS-1:0] last_enable;
  logic [CONTEXTS-1:0] last_write;

  always @(posedge clk) begin
    if (reset_seen) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (pending_context[c] === 1'b1) begin
          assert (last_enable[c] === 1'b1 && last_write[c] === 1'b0)
            else $error("GATE FAIL: %m: arrival from pair %0d, whose ce_in was %b and we_in %b in the cycle before",
                        c, last_enable[c], last_write[c]);
        end
      end
    end

    last_enable <= pair_enable;
    last_write <= pair_write;
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

endmodule

// Shadow: bank writes, bank clocks and the compare of a bank's word
module tld_shadow_gate_check #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             reset,
  input logic             sweeping,
  input logic [BANKS-1:0] read_bank,
  input logic [BANKS-1:0] buffer_valid,
  input logic [BANKS-1:0] changed,
  input logic [BANKS-1:0] compare_banks,
  input logic [BANKS-1:0] forward,
  input logic [BANKS-1:0] bank_enable,
  input logic [BANKS-1:0] bank_write,
  input logic [BANKS-1:0] bank_clock
);

  logic             reset_seen = 1'b0;
  logic [BANKS-1:0] last_enable;
  logic [BANKS-1:0] last_write;
  logic [BANKS-1:0] last_read;
  logic [BANKS-1:0] enable_sampled = '0;

  always @(posedge clk) begin
    if (reset_seen) begin
      for (int b = 0; b < BANKS; b++) begin
        // the sweep, a buffered write-back and a changed word write the bank
        if (sweeping === 1'b1 || buffer_valid[b] === 1'b1 || changed[b] === 1'b1) begin
          assert (bank_enable[b] === 1'b1)
            else $error("GATE FAIL: %m: bank %0d write due (sweep %b, buffer %b, changed %b) with ce_in low",
                        b, sweeping, buffer_valid[b], changed[b]);
        end
        if (read_bank[b] === 1'b1) begin
          assert (bank_enable[b] === 1'b1 && bank_write[b] === 1'b0)
            else $error("GATE FAIL: %m: bank %0d record read without a macro read", b);
        end

        // a compare of the stored word
        if (compare_banks[b] === 1'b1 && forward[b] === 1'b0) begin
          assert (last_enable[b] === 1'b1 && last_write[b] === 1'b0 && last_read[b] === 1'b1)
            else $error("GATE FAIL: %m: bank %0d word compared, whose ce_in was %b, we_in %b and record read %b in the cycle before",
                        b, last_enable[b], last_write[b], last_read[b]);
        end
      end
    end

    last_enable <= bank_enable;
    last_write <= bank_write;
    last_read <= read_bank;
    for (int b = 0; b < BANKS; b++) begin
      enable_sampled[b] <= reset_seen && bank_enable[b] === 1'b1;
    end
    if (reset === 1'b1) begin
      reset_seen <= 1'b1;
    end
  end

  // Every bank's clock pin rises at every edge with its ce_in high
  for (genvar b = 0; b < BANKS; b++) begin : g_clock
    int unsigned edges = 0;
    int unsigned mark = 0;

    always @(posedge bank_clock[b]) edges <= edges + 1;

    always @(negedge clk) begin
      if (enable_sampled[b]) begin
        assert (edges != mark)
          else $error("GATE FAIL: %m: bank %0d clock did not rise at an edge with ce_in high", b);
      end
      mark = edges;
    end
  end

endmodule

bind tld_chunk_buffer tld_chunk_buffer_gate_check u_gate_check (
  .clk                (clk),
  .reset              (reset),
  .write_valid        (write_valid),
  .beat_held          (beat_held),
  .buffer_full        (buffer_full),
  .slot_clear_valid   (slot_clear_valid),
  .ring_clear_main    (ring_clear_main),
  .ring_clear_segment (ring_clear_segment),
  .read_valid         (read_valid),
  .macro_enable       (macro_enable),
  .macro_write        (macro_write),
  .macro_error        (macro_error),
  .line_set           (line_set),
  .line_clear         (line_clear),
  .line_valid         (line_valid),
  .line_error         (line_error),
  .low_clock          (u_low.clk),
  .high_clock         (u_high.clk)
);

bind tld tld_arrival_gate_check u_arrival_gate_check (
  .clk             (clk),
  .reset           (reset),
  .pending_context (u_aligner.pending_context),
  .pair_enable     ({g_buffer[7].u_buffer.macro_enable, g_buffer[6].u_buffer.macro_enable,
                     g_buffer[5].u_buffer.macro_enable, g_buffer[4].u_buffer.macro_enable,
                     g_buffer[3].u_buffer.macro_enable, g_buffer[2].u_buffer.macro_enable,
                     g_buffer[1].u_buffer.macro_enable, g_buffer[0].u_buffer.macro_enable}),
  .pair_write      ({g_buffer[7].u_buffer.macro_write, g_buffer[6].u_buffer.macro_write,
                     g_buffer[5].u_buffer.macro_write, g_buffer[4].u_buffer.macro_write,
                     g_buffer[3].u_buffer.macro_write, g_buffer[2].u_buffer.macro_write,
                     g_buffer[1].u_buffer.macro_write, g_buffer[0].u_buffer.macro_write})
);

bind tld_shadow tld_shadow_gate_check u_gate_check (
  .clk           (clk),
  .reset         (reset),
  .sweeping      (sweeping),
  .read_bank     (read_bank),
  .buffer_valid  (buffer_valid),
  .changed       (changed),
  .compare_banks (compare_banks),
  .forward       ({g_bank[7].forward, g_bank[6].forward, g_bank[5].forward, g_bank[4].forward,
                   g_bank[3].forward, g_bank[2].forward, g_bank[1].forward, g_bank[0].forward}),
  .bank_enable   ({g_bank[7].enable, g_bank[6].enable, g_bank[5].enable, g_bank[4].enable,
                   g_bank[3].enable, g_bank[2].enable, g_bank[1].enable, g_bank[0].enable}),
  .bank_write    ({g_bank[7].write, g_bank[6].write, g_bank[5].write, g_bank[4].write,
                   g_bank[3].write, g_bank[2].write, g_bank[1].write, g_bank[0].write}),
  .bank_clock    ({g_bank[7].u_bank.clk, g_bank[6].u_bank.clk, g_bank[5].u_bank.clk, g_bank[4].u_bank.clk,
                   g_bank[3].u_bank.clk, g_bank[2].u_bank.clk, g_bank[1].u_bank.clk, g_bank[0].u_bank.clk})
);
