// Configuration and reset sequencing. The AXI4-Lite slave, IRQ_ENABLE and the
// command pulses run on cfg_clk. ERROR, the counters and the command edge
// detectors run on clk and are read directly, because the two clocks share
// their rising edges. The clk domain's reset follows rst_n through a cfg_clk
// flop, so the configuration port closes before the clk domain enters reset.
module tld_csr #(
  parameter int CONTEXTS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  output logic                cfg_irq,

  // configuration port
  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp,

  // clk domain control
  output logic                reset,
  output logic                port_hold,
  output logic                clear_shadow,

  // events and status from the units
  input  logic [8:0]          error_event,
  input  logic [2:0]          parity_errors,
  input  logic                unmatched_beat,
  input  logic                tile_done,
  input  logic                tile_error,
  input  logic [2:0]          indices_taken,
  input  logic                state_taken,
  input  logic                sweep_active,
  input  logic [CONTEXTS-1:0] context_busy
);

  localparam logic [9:0] WORD_ID              = 10'h000;
  localparam logic [9:0] WORD_CONTROL         = 10'h001;
  localparam logic [9:0] WORD_STATUS          = 10'h002;
  localparam logic [9:0] WORD_ERROR           = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE      = 10'h004;
  localparam logic [9:0] WORD_TILES           = 10'h005;
  localparam logic [9:0] WORD_ERROR_TILES     = 10'h006;
  localparam logic [9:0] WORD_INDICES         = 10'h007;
  localparam logic [9:0] WORD_STATE_BEATS     = 10'h008;
  localparam logic [9:0] WORD_PARITY_ERRORS   = 10'h009;
  localparam logic [9:0] WORD_UNMATCHED_BEATS = 10'h00A;

  // reset sequencing, no resets of their own
  logic rst_seen;
  logic reset_request;
  logic lite_hold;
  logic lite_hold_late;

  always_ff @(posedge clk) begin
    rst_seen <= ~rst_n;
    reset <= lite_hold;
  end

  assign reset_request = ~rst_n | rst_seen;

  always_ff @(posedge cfg_clk) begin
    lite_hold <= reset_request;
    lite_hold_late <= lite_hold;
  end

  // lite_hold covers the cycle after a stretched pulse, before reset rises
  assign port_hold = rst_seen | lite_hold | reset;

  // write channel
  logic        port_reset;
  logic        port_open;
  logic        write_address_held;
  logic        write_data_held;
  logic [11:0] write_address_saved;
  logic [31:0] write_data_saved;
  logic        write_address_take;
  logic        write_data_take;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_value;
  logic        write_response;

  // A flop, not cfg_rst_n itself, closes the port, because a path from one
  // configuration pin to another does not fit the pin budgets.
  always_ff @(posedge cfg_clk) begin
    port_reset <= ~cfg_rst_n;
  end

  assign port_open = ~port_reset & ~lite_hold & ~lite_hold_late;
  assign s_axil_awready = port_open & ~write_address_held & ~write_response;
  assign s_axil_wready = port_open & ~write_data_held & ~write_response;
  assign write_address_take = s_axil_awvalid & s_axil_awready;
  assign write_data_take = s_axil_wvalid & s_axil_wready;
  assign write_fire = (write_address_held | write_address_take) & (write_data_held | write_data_take);
  assign write_word = write_address_held ? write_address_saved[11:2] : s_axil_awaddr[11:2];
  assign write_value = write_data_held ? write_data_saved : s_axil_wdata;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_address_held <= (write_address_held | write_address_take) & ~write_fire;
      write_data_held <= (write_data_held | write_data_take) & ~write_fire;
      write_response <= write_fire | (write_response & ~s_axil_bready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (write_address_take) begin
      write_address_saved <= s_axil_awaddr;
    end
    if (write_data_take) begin
      write_data_saved <= s_axil_wdata;
    end
  end

  assign s_axil_bvalid = write_response;
  assign s_axil_bresp = 2'b00;

  // cfg_clk registers and command pulses
  logic [1:0] command;
  logic [8:0] error_clear;
  logic [8:0] irq_enable;
  logic [8:0] error;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      command <= '0;
      error_clear <= '0;
      irq_enable <= '0;
      cfg_irq <= 1'b0;
    end else begin
      command <= write_fire && write_word == WORD_CONTROL ? write_value[1:0] : 2'b00;
      error_clear <= write_fire && write_word == WORD_ERROR ? write_value[8:0] : 9'd0;
      if (write_fire && write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= write_value[8:0];
      end
      cfg_irq <= |(error & irq_enable);
    end
  end

  // command edges on clk
  // clk sees each cfg_clk level twice, so a command acts on its rising edge
  // only. The copies have no reset, so no reset can make an edge.
  logic [1:0] command_seen;
  logic [8:0] error_clear_seen;
  logic       clear_counters;
  logic [8:0] error_clear_now;

  always_ff @(posedge clk) begin
    command_seen <= command;
    error_clear_seen <= error_clear;
  end

  assign clear_shadow = command[0] & ~command_seen[0];
  assign clear_counters = command[1] & ~command_seen[1];
  assign error_clear_now = error_clear & ~error_clear_seen;

  // ERROR, a new event wins over a clear
  logic [8:0] error_set;

  assign error_set = {error_event[8], unmatched_beat, |parity_errors, error_event[5:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear_now) | error_set;
    end
  end

  // counters, an event in the clear cycle counts
  logic [31:0] tiles;
  logic [31:0] error_tiles;
  logic [31:0] indices;
  logic [31:0] state_beats;
  logic [31:0] parity_count;
  logic [31:0] unmatched_beats;

  always_ff @(posedge clk) begin
    if (reset) begin
      tiles <= '0;
      error_tiles <= '0;
      indices <= '0;
      state_beats <= '0;
      parity_count <= '0;
      unmatched_beats <= '0;
    end else begin
      tiles <= (clear_counters ? 32'd0 : tiles) + 32'(tile_done);
      error_tiles <= (clear_counters ? 32'd0 : error_tiles) + 32'(tile_error);
      indices <= (clear_counters ? 32'd0 : indices) + 32'(indices_taken);
      state_beats <= (clear_counters ? 32'd0 : state_beats) + 32'(state_taken);
      parity_count <= (clear_counters ? 32'd0 : parity_count) + 32'(parity_errors);
      unmatched_beats <= (clear_counters ? 32'd0 : unmatched_beats) + 32'(unmatched_beat);
    end
  end

  // read channel
  logic        read_response;
  logic [31:0] read_value;
  logic [31:0] status;

  always_comb begin
    status = '0;
    status[0] = sweep_active;
    status[1] = |context_busy;
    status[8 +: CONTEXTS] = context_busy;
  end

  always_comb begin
    case (s_axil_araddr[11:2])
      WORD_ID:              read_value = 32'h544C_4401;
      WORD_STATUS:          read_value = status;
      WORD_ERROR:           read_value = {23'd0, error};
      WORD_IRQ_ENABLE:      read_value = {23'd0, irq_enable};
      WORD_TILES:           read_value = tiles;
      WORD_ERROR_TILES:     read_value = error_tiles;
      WORD_INDICES:         read_value = indices;
      WORD_STATE_BEATS:     read_value = state_beats;
      WORD_PARITY_ERRORS:   read_value = parity_count;
      WORD_UNMATCHED_BEATS: read_value = unmatched_beats;
      default:              read_value = '0;
    endcase
  end

  assign s_axil_arready = port_open & ~read_response;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_response <= 1'b0;
    end else begin
      read_response <= (s_axil_arvalid & s_axil_arready) | (read_response & ~s_axil_rready);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rvalid = read_response;
  assign s_axil_rresp = 2'b00;

endmodule
