// Port trace of tld for checks/port_compare.py, written with +port_trace=FILE
module tld_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         cfg_clk,
  input logic         cfg_rst_n,
  input logic         cfg_irq,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [39:0]  m_axi_araddr,
  input logic [3:0]   m_axi_arid,
  input logic [7:0]   m_axi_arlen,
  input logic [2:0]   m_axi_arsize,
  input logic [1:0]   m_axi_arburst,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready,
  input logic [127:0] m_axi_rdata,
  input logic [3:0]   m_axi_rid,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         tile_cmd_valid,
  input logic         tile_cmd_ready,
  input logic [39:0]  tile_cmd_addr,
  input logic [15:0]  tile_cmd_tile,
  input logic         s_axil_awvalid,
  input logic         s_axil_awready,
  input logic [11:0]  s_axil_awaddr,
  input logic         s_axil_wvalid,
  input logic         s_axil_wready,
  input logic [31:0]  s_axil_wdata,
  input logic [3:0]   s_axil_wstrb,
  input logic         s_axil_bvalid,
  input logic         s_axil_bready,
  input logic [1:0]   s_axil_bresp,
  input logic         s_axil_arvalid,
  input logic         s_axil_arready,
  input logic [11:0]  s_axil_araddr,
  input logic         s_axil_rvalid,
  input logic         s_axil_rready,
  input logic [31:0]  s_axil_rdata,
  input logic [1:0]   s_axil_rresp,
  input logic         idx_valid,
  input logic         idx_ready,
  input logic [127:0] idx_data,
  input logic [2:0]   idx_count,
  input logic [15:0]  idx_tile,
  input logic         idx_last,
  input logic         idx_error,
  input logic         state_valid,
  input logic         state_ready,
  input logic [10:0]  state_addr,
  input logic [3:0]   state_mask,
  input logic [127:0] state_data,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  localparam string CLK_PORTS = {
    "rst_n m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_arlen m_axi_arsize m_axi_arburst ",
    "m_axi_rvalid m_axi_rready m_axi_rdata m_axi_rid m_axi_rresp m_axi_rlast ",
    "tile_cmd_valid tile_cmd_ready tile_cmd_addr tile_cmd_tile ",
    "idx_valid idx_ready idx_data idx_count idx_tile idx_last idx_error ",
    "state_valid state_ready state_addr state_mask state_data scan_en scan_in scan_out"};
  localparam string CFG_PORTS = {
    "cfg_rst_n cfg_irq s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready ",
    "s_axil_wdata s_axil_wstrb s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready ",
    "s_axil_araddr s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp"};

  int     file = 0;
  string  path;
  longint clk_edges = 0;
  longint cfg_edges = 0;
  string  clk_last = "";
  string  cfg_last = "";

  // A line is written only when some port has changed since the last one.
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("port trace: cannot open %s", path);
      end else begin
        $fwrite(file, "ports clk %s\n", CLK_PORTS);
        $fwrite(file, "ports cfg_clk %s\n", CFG_PORTS);
      end
    end
  end

  always @(posedge clk) begin
    if (file != 0) begin
      automatic string values = $sformatf(
        "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
        rst_n, m_axi_arvalid, m_axi_arready, m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst,
        m_axi_rvalid, m_axi_rready, m_axi_rdata, m_axi_rid, m_axi_rresp, m_axi_rlast,
        tile_cmd_valid, tile_cmd_ready, tile_cmd_addr, tile_cmd_tile,
        idx_valid, idx_ready, idx_data, idx_count, idx_tile, idx_last, idx_error,
        state_valid, state_ready, state_addr, state_mask, state_data, scan_en, scan_in, scan_out);
      clk_edges++;
      if (values != clk_last) begin
        $fwrite(file, "clk %0d %s\n", clk_edges, values);
        clk_last = values;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (file != 0) begin
      automatic string values = $sformatf(
        "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
        cfg_rst_n, cfg_irq, s_axil_awvalid, s_axil_awready, s_axil_awaddr, s_axil_wvalid, s_axil_wready,
        s_axil_wdata, s_axil_wstrb, s_axil_bvalid, s_axil_bready, s_axil_bresp, s_axil_arvalid, s_axil_arready,
        s_axil_araddr, s_axil_rvalid, s_axil_rready, s_axil_rdata, s_axil_rresp);
      cfg_edges++;
      if (values != cfg_last) begin
        $fwrite(file, "cfg_clk %0d %s\n", cfg_edges, values);
        cfg_last = values;
      end
    end
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end clk %0d cfg_clk %0d\n", clk_edges, cfg_edges);
      $fclose(file);
    end
  end

endmodule

bind tld tld_port_trace u_port_trace (.*);
