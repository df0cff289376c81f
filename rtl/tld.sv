// Tile-list decoder top: unit wiring
module tld #(
  parameter int CONTEXTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  output logic         cfg_irq,

  // fabric read master, north
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // tile commands, west
  input  logic         tile_cmd_valid,
  output logic         tile_cmd_ready,
  input  logic [39:0]  tile_cmd_addr,
  input  logic [15:0]  tile_cmd_tile,

  // configuration, west
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // index link, south
  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [127:0] idx_data,
  output logic [2:0]   idx_count,
  output logic [15:0]  idx_tile,
  output logic         idx_last,
  output logic         idx_error,

  // state link, south
  output logic         state_valid,
  input  logic         state_ready,
  output logic [10:0]  state_addr,
  output logic [3:0]   state_mask,
  output logic [127:0] state_data,

  // scan, north
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // unit links
  logic                        reset;
  logic                        port_hold;
  logic                        clear_shadow;
  logic                        sweep_active;

  logic                        beat_valid;
  logic [2:0]                  beat_context;
  logic [7:0]                  beat_line;
  logic [127:0]                beat_data;
  logic                        beat_error;

  logic [CONTEXTS-1:0]         buffer_full;
  logic [CONTEXTS-1:0]         buffer_full_next;
  logic                        slot_clear_valid;
  logic [2:0]                  slot_clear_context;
  logic [5:0]                  slot_clear_slot;
  logic                        ring_clear_valid;
  logic [2:0]                  ring_clear_context;
  logic                        ring_clear_segment;
  logic                        ring_clear_main;

  logic [CONTEXTS-1:0]         context_valid;
  logic [CONTEXTS-1:0][15:0]   context_tile;
  logic [CONTEXTS-1:0][5:0]    context_offset;
  logic [CONTEXTS-1:0]         context_busy;

  logic [CONTEXTS-1:0]         read_valid;
  logic [7:0]                  read_line;
  logic [CONTEXTS-1:0][127:0]  read_data;
  logic [CONTEXTS-1:0][255:0]  line_valid;
  logic [CONTEXTS-1:0][255:0]  line_error;

  logic                        slot_release_valid;
  logic [2:0]                  slot_release_context;
  logic                        slot_release_segment;

  logic                        window_valid;
  logic [255:0]                window_data;
  logic [5:0]                  window_bytes;
  logic                        window_end;
  logic                        window_end_error;
  logic [31:0]                 window_error;
  logic                        window_segment;
  logic                        window_target;
  logic [2:0]                  window_context;
  logic [15:0]                 window_tile;
  logic                        window_offset_error;
  logic                        advance_valid;
  logic [4:0]                  advance_bytes;
  logic                        advance_end;

  logic                        call_valid;
  logic [2:0]                  call_context;
  logic [39:0]                 call_address;
  logic                        return_valid;
  logic [2:0]                  return_context;
  logic                        end_valid;
  logic [2:0]                  end_context;

  logic                        state_record_valid;
  logic                        state_record_ready;
  logic [10:0]                 state_record_addr;
  logic [2:0]                  state_record_count;
  logic [127:0]                state_record_data;
  logic                        state_turn;
  logic                        state_resolved;
  logic                        state_taken;

  logic [8:0]                  error_event;
  logic [2:0]                  parity_errors;
  logic                        unmatched_beat;
  logic                        tile_done;
  logic                        tile_error;
  logic [2:0]                  indices_taken;

  // chains are stitched after synthesis
  assign scan_out = '0;

  tld_csr #(
    .CONTEXTS(CONTEXTS)
  ) u_csr (
    .clk,
    .rst_n,
    .cfg_clk,
    .cfg_rst_n,
    .cfg_irq,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_awaddr,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_wdata,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_bresp,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_araddr,
    .s_axil_rvalid,
    .s_axil_rready,
    .s_axil_rdata,
    .s_axil_rresp,
    .reset,
    .port_hold,
    .clear_shadow,
    .error_event,
    .parity_errors,
    .unmatched_beat,
    .tile_done,
    .tile_error,
    .indices_taken,
    .state_taken,
    .sweep_active,
    .context_busy
  );

  tld_prefetch #(
    .CONTEXTS(CONTEXTS)
  ) u_prefetch (
    .clk,
    .reset,
    .scan_en,
    .port_hold,
    .tile_cmd_valid,
    .tile_cmd_ready,
    .tile_cmd_addr,
    .tile_cmd_tile,
    .m_axi_arvalid,
    .m_axi_arready,
    .m_axi_araddr,
    .m_axi_arid,
    .m_axi_arlen,
    .m_axi_arsize,
    .m_axi_arburst,
    .m_axi_rvalid,
    .m_axi_rready,
    .m_axi_rdata,
    .m_axi_rid,
    .m_axi_rresp,
    .m_axi_rlast,
    .beat_valid,
    .beat_context,
    .beat_line,
    .beat_data,
    .beat_error,
    .buffer_full_next,
    .slot_clear_valid,
    .slot_clear_context,
    .slot_clear_slot,
    .ring_clear_valid,
    .ring_clear_context,
    .ring_clear_segment,
    .ring_clear_main,
    .context_valid,
    .context_tile,
    .context_offset,
    .context_busy,
    .call_valid,
    .call_context,
    .call_address,
    .return_valid,
    .return_context,
    .end_valid,
    .end_context,
    .slot_release_valid,
    .slot_release_context,
    .slot_release_segment,
    .unmatched_beat
  );

  // one buffer a context
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_buffer
    logic write_here;
    logic slot_clear_here;
    logic ring_clear_here;

    assign write_here = beat_valid && beat_context == 3'(index);
    assign slot_clear_here = slot_clear_valid && slot_clear_context == 3'(index);
    assign ring_clear_here = ring_clear_valid && ring_clear_context == 3'(index);

    tld_chunk_buffer u_buffer (
      .clk,
      .reset,
      .scan_en,
      .write_valid(write_here),
      .write_line(beat_line),
      .write_data(beat_data),
      .write_error(beat_error),
      .buffer_full(buffer_full[index]),
      .buffer_full_next(buffer_full_next[index]),
      .slot_clear_valid(slot_clear_here),
      .slot_clear_slot,
      .ring_clear_main(ring_clear_here && ring_clear_main),
      .ring_clear_segment(ring_clear_here && ring_clear_segment),
      .read_valid(read_valid[index]),
      .read_line,
      .read_data(read_data[index]),
      .line_valid(line_valid[index]),
      .line_error(line_error[index])
    );
  end

  tld_aligner #(
    .CONTEXTS(CONTEXTS)
  ) u_aligner (
    .clk,
    .reset,
    .read_valid,
    .read_line,
    .read_data,
    .line_valid,
    .line_error,
    .buffer_full,
    .beat_valid,
    .beat_context,
    .beat_line,
    .beat_data,
    .beat_error,
    .slot_clear_valid,
    .slot_clear_context,
    .slot_clear_slot,
    .context_valid,
    .context_tile,
    .context_offset,
    .slot_release_valid,
    .slot_release_context,
    .slot_release_segment,
    .window_valid,
    .window_data,
    .window_bytes,
    .window_end,
    .window_end_error,
    .window_error,
    .window_segment,
    .window_target,
    .window_context,
    .window_tile,
    .window_offset_error,
    .advance_valid,
    .advance_bytes,
    .advance_end,
    .call_valid,
    .call_offset(call_address[5:0]),
    .return_valid
  );

  tld_decoder #(
    .CONTEXTS(CONTEXTS)
  ) u_decoder (
    .clk,
    .reset,
    .scan_en,
    .port_hold,
    .window_valid,
    .window_data,
    .window_bytes,
    .window_end,
    .window_end_error,
    .window_error,
    .window_segment,
    .window_target,
    .window_context,
    .window_tile,
    .window_offset_error,
    .advance_valid,
    .advance_bytes,
    .advance_end,
    .call_valid,
    .call_context,
    .call_address,
    .return_valid,
    .return_context,
    .end_valid,
    .end_context,
    .idx_valid,
    .idx_ready,
    .idx_data,
    .idx_count,
    .idx_tile,
    .idx_last,
    .idx_error,
    .state_record_valid,
    .state_record_addr,
    .state_record_count,
    .state_record_data,
    .state_record_ready,
    .state_turn,
    .state_resolved,
    .error_event,
    .tile_done,
    .tile_error,
    .indices_taken
  );

  tld_shadow u_shadow (
    .clk,
    .reset,
    .port_hold,
    .state_record_valid,
    .state_record_ready,
    .state_record_addr,
    .state_record_count,
    .state_record_data,
    .state_turn,
    .state_resolved,
    .state_valid,
    .state_ready,
    .state_addr,
    .state_mask,
    .state_data,
    .state_taken,
    .clear_shadow,
    .sweep_active,
    .parity_errors
  );

endmodule
