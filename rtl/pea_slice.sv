// ============================================================================
// pea_slice.sv
// Conchoid-PEA slice top
// ============================================================================

module pea_slice
  import pea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Input stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  // Output stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // Mesh
  input  logic [15:0] mesh_w_in,
  output logic [15:0] mesh_w_out,
  input  logic [15:0] mesh_e_in,
  output logic [15:0] mesh_e_out,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [12:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Control
  input  logic        start,
  output logic        done,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [40:0] scan_in,
  output logic [40:0] scan_out
);

  localparam int PLANE_BITS = ROWS * TILE_COLUMNS;

  // Resets
  logic        core_rst_n;
  logic [3:0]  tile_rst_n;
  logic        stream_rst_n;
  logic        west_rst_n;
  logic        east_rst_n;

  // Core access
  logic        core_req;
  logic        core_write;
  logic [12:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  // Microcode store
  logic        fetch_en;
  logic [8:0]  fetch_addr;
  logic        ir_load;
  logic [63:0] ir;
  logic        store_req;
  logic        store_write;
  logic [9:0]  store_addr;
  logic [31:0] store_wdata;
  logic        store_busy;
  logic        store_ack;
  logic [31:0] store_rdata;

  // Sequencer and shift-plane control
  logic        h_write_issue;
  logic        h_reload_issue;
  logic        h_release_issue;
  logic [1:0]  svc_state;
  logic        cond_ex;
  logic        cond_in_valid;
  logic        cond_in_first;
  logic        frame_err;
  logic        mesh_w_sel;
  logic        mesh_e_sel;
  logic [3:0]  tile_gor;
  port_t       port_cmd;
  ctl_t        ctl;
  logic        ctl_valid;
  sp_t         sp_cmd;

  // Stream units
  logic [15:0] column_in;
  logic [15:0] column_out;
  logic        in_frame;
  logic        in_feed;
  logic        in_zero;
  logic        out_frame;
  logic        out_take;

  // Root clock gates
  logic [4:1]  port_busy;
  logic [4:1]  ctl_busy;
  logic [4:1]  sp_busy;
  logic        tile_busy;
  logic        u_tilegate_en0;
  logic        u_tilegate_en1;
  logic        u_tilegate_en2;
  logic        u_tilegate_en3;
  logic [3:0]  tile_clk;

  // Tiles
  port_t       bc_port  [4];
  ctl_t        bc_ctl   [4];
  sp_t         bc_sp    [4];
  logic [15:0] mesh_east [4];
  logic [15:0] mesh_west [4];
  logic [15:0] sp_east   [3];
  logic [PLANE_BITS-1:0] mem_rdata [4];
  logic [PLANE_BITS-1:0] mem_wdata [4];
  logic [PLANE_BITS-1:0] mem_wmask [4];
  logic [8:0]  mem_addr  [4];
  logic [3:0]  mem_ren;
  logic [3:0]  mem_wen;

  // PE-memory SRAM pins, index 2t west and 2t+1 east
  logic [7:0]  pemem_men;
  logic [7:0]  pemem_wen;
  logic [7:0]  pemem_ren;
  logic [8:0]  pemem_addr [8];
  logic [63:0] pemem_din  [8];
  logic [63:0] pemem_bm   [8];
  logic [63:0] pemem_dout [8];

  // --------------------------------------------------------------------------
  // Reset synchronizer and distribution
  // --------------------------------------------------------------------------
  pea_rstsync u_rstsync_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  always_ff @(posedge clk) begin
    tile_rst_n   <= {4{core_rst_n}};
    stream_rst_n <= core_rst_n;
    west_rst_n   <= core_rst_n;
    east_rst_n   <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // APB interface
  // --------------------------------------------------------------------------
  pea_apb u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_err   (core_err)
  );

  // --------------------------------------------------------------------------
  // Sequencer and microcode store
  // --------------------------------------------------------------------------
  pea_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .done            (done),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .core_err        (core_err),
    .fetch_en        (fetch_en),
    .fetch_addr      (fetch_addr),
    .ir_load         (ir_load),
    .ir              (ir),
    .store_req       (store_req),
    .store_write     (store_write),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_busy      (store_busy),
    .store_ack       (store_ack),
    .store_rdata     (store_rdata),
    .h_write_issue   (h_write_issue),
    .h_reload_issue  (h_reload_issue),
    .h_release_issue (h_release_issue),
    .svc_state       (svc_state),
    .cond_ex         (cond_ex),
    .cond_in_valid   (cond_in_valid),
    .cond_in_first   (cond_in_first),
    .frame_err       (frame_err),
    .port_cmd        (port_cmd),
    .ctl             (ctl),
    .ctl_valid       (ctl_valid),
    .mesh_w_sel      (mesh_w_sel),
    .mesh_e_sel      (mesh_e_sel),
    .tile_gor        (tile_gor)
  );

  pea_store u_store (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fetch_en     (fetch_en),
    .fetch_addr   (fetch_addr),
    .ir_load      (ir_load),
    .ir           (ir),
    .access_req   (store_req),
    .access_write (store_write),
    .access_addr  (store_addr),
    .access_wdata (store_wdata),
    .access_busy  (store_busy),
    .access_ack   (store_ack),
    .access_rdata (store_rdata)
  );

  // --------------------------------------------------------------------------
  // Shift plane and corner-turns
  // --------------------------------------------------------------------------
  pea_spctl u_spctl (
    .clk             (clk),
    .rst_n           (stream_rst_n),
    .scan_en         (scan_en),
    .h_write_issue   (h_write_issue),
    .h_reload_issue  (h_reload_issue),
    .h_release_issue (h_release_issue),
    .svc_state       (svc_state),
    .cond_ex         (cond_ex),
    .cond_in_valid   (cond_in_valid),
    .cond_in_first   (cond_in_first),
    .sp_cmd          (sp_cmd),
    .in_frame        (in_frame),
    .in_feed         (in_feed),
    .in_zero         (in_zero),
    .out_frame       (out_frame),
    .out_take        (out_take),
    .active          ()
  );

  pea_ctin u_ctin (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .in_frame      (in_frame),
    .in_feed       (in_feed),
    .in_zero       (in_zero),
    .sp_col        (column_in),
    .frame_err     (frame_err),
    .active        ()
  );

  pea_ctout u_ctout (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .out_frame     (out_frame),
    .out_take      (out_take),
    .sp_col        (column_out),
    .active        ()
  );

  // --------------------------------------------------------------------------
  // Root clock gate enables
  // --------------------------------------------------------------------------

  // A tile edge n is needed for a port command sampled by the SRAMs at S
  // when S-2 <= n <= S+2, and for element control or a shift at E when
  // E-2 <= n <= E+2. The flops below hold the commands that left the
  // sequencer and the shift-plane control one to four edges ago. The
  // stream units gate their own clocks, and their activity levels are not
  // needed here because every shift reaches the tiles through sp_cmd.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_busy <= '0;
      ctl_busy  <= '0;
      sp_busy   <= '0;
    end else begin
      port_busy <= {port_busy[3:1], port_cmd.ren || port_cmd.wen};
      ctl_busy  <= {ctl_busy[3:1], ctl_valid};
      sp_busy   <= {sp_busy[3:1], sp_cmd.shift || sp_cmd.exchange};
    end
  end

  assign tile_busy = port_cmd.ren || port_cmd.wen || (port_busy != '0)
                  || ctl_valid || (ctl_busy != '0)
                  || sp_cmd.shift || sp_cmd.exchange || (sp_busy != '0);

  // The gates stay open from reset assertion until the edge after the last
  // distributed reset edge of each tile, so every command flop is cleared.
  always_ff @(posedge clk) begin
    u_tilegate_en0 <= tile_busy || !core_rst_n || !tile_rst_n[0];
    u_tilegate_en1 <= tile_busy || !core_rst_n || !tile_rst_n[1];
    u_tilegate_en2 <= tile_busy || !core_rst_n || !tile_rst_n[2];
    u_tilegate_en3 <= tile_busy || !core_rst_n || !tile_rst_n[3];
  end

  pea_clkgate u_tilegate0 (
    .clk         (clk),
    .enable      (u_tilegate_en0),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  pea_clkgate u_tilegate1 (
    .clk         (clk),
    .enable      (u_tilegate_en1),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  pea_clkgate u_tilegate2 (
    .clk         (clk),
    .enable      (u_tilegate_en2),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  pea_clkgate u_tilegate3 (
    .clk         (clk),
    .enable      (u_tilegate_en3),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  // --------------------------------------------------------------------------
  // Broadcast registers
  // --------------------------------------------------------------------------
  pea_bcast u_bcast0 (
    .clk     (clk),
    .rst_n   (tile_rst_n[0]),
    .scan_en (scan_en),
    .port_in (port_cmd),
    .ctl_in  (ctl),
    .sp_in   (sp_cmd),
    .bc_port (bc_port[0]),
    .bc_ctl  (bc_ctl[0]),
    .bc_sp   (bc_sp[0])
  );

  pea_bcast u_bcast1 (
    .clk     (clk),
    .rst_n   (tile_rst_n[1]),
    .scan_en (scan_en),
    .port_in (port_cmd),
    .ctl_in  (ctl),
    .sp_in   (sp_cmd),
    .bc_port (bc_port[1]),
    .bc_ctl  (bc_ctl[1]),
    .bc_sp   (bc_sp[1])
  );

  pea_bcast u_bcast2 (
    .clk     (clk),
    .rst_n   (tile_rst_n[2]),
    .scan_en (scan_en),
    .port_in (port_cmd),
    .ctl_in  (ctl),
    .sp_in   (sp_cmd),
    .bc_port (bc_port[2]),
    .bc_ctl  (bc_ctl[2]),
    .bc_sp   (bc_sp[2])
  );

  pea_bcast u_bcast3 (
    .clk     (clk),
    .rst_n   (tile_rst_n[3]),
    .scan_en (scan_en),
    .port_in (port_cmd),
    .ctl_in  (ctl),
    .sp_in   (sp_cmd),
    .bc_port (bc_port[3]),
    .bc_ctl  (bc_ctl[3]),
    .bc_sp   (bc_sp[3])
  );

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------
  pea_tile u_tile0 (
    .clk        (tile_clk[0]),
    .rst_n      (tile_rst_n[0]),
    .bc_ctl     (bc_ctl[0]),
    .bc_port    (bc_port[0]),
    .bc_sp      (bc_sp[0]),
    .gor        (tile_gor[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .mesh_w_in  (mesh_w_in & {16{mesh_w_sel}}),
    .mesh_w_out (mesh_west[0]),
    .sp_in      (column_in),
    .mesh_e_in  (mesh_west[1]),
    .mesh_e_out (mesh_east[0]),
    .sp_out     (sp_east[0]),
    .mem_rdata  (mem_rdata[0]),
    .mem_wdata  (mem_wdata[0]),
    .mem_wmask  (mem_wmask[0]),
    .mem_addr   (mem_addr[0]),
    .mem_ren    (mem_ren[0]),
    .mem_wen    (mem_wen[0])
  );

  pea_tile u_tile1 (
    .clk        (tile_clk[1]),
    .rst_n      (tile_rst_n[1]),
    .bc_ctl     (bc_ctl[1]),
    .bc_port    (bc_port[1]),
    .bc_sp      (bc_sp[1]),
    .gor        (tile_gor[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .mesh_w_in  (mesh_east[0]),
    .mesh_w_out (mesh_west[1]),
    .sp_in      (sp_east[0]),
    .mesh_e_in  (mesh_west[2]),
    .mesh_e_out (mesh_east[1]),
    .sp_out     (sp_east[1]),
    .mem_rdata  (mem_rdata[1]),
    .mem_wdata  (mem_wdata[1]),
    .mem_wmask  (mem_wmask[1]),
    .mem_addr   (mem_addr[1]),
    .mem_ren    (mem_ren[1]),
    .mem_wen    (mem_wen[1])
  );

  pea_tile u_tile2 (
    .clk        (tile_clk[2]),
    .rst_n      (tile_rst_n[2]),
    .bc_ctl     (bc_ctl[2]),
    .bc_port    (bc_port[2]),
    .bc_sp      (bc_sp[2]),
    .gor        (tile_gor[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .mesh_w_in  (mesh_east[1]),
    .mesh_w_out (mesh_west[2]),
    .sp_in      (sp_east[1]),
    .mesh_e_in  (mesh_west[3]),
    .mesh_e_out (mesh_east[2]),
    .sp_out     (sp_east[2]),
    .mem_rdata  (mem_rdata[2]),
    .mem_wdata  (mem_wdata[2]),
    .mem_wmask  (mem_wmask[2]),
    .mem_addr   (mem_addr[2]),
    .mem_ren    (mem_ren[2]),
    .mem_wen    (mem_wen[2])
  );

  pea_tile u_tile3 (
    .clk        (tile_clk[3]),
    .rst_n      (tile_rst_n[3]),
    .bc_ctl     (bc_ctl[3]),
    .bc_port    (bc_port[3]),
    .bc_sp      (bc_sp[3]),
    .gor        (tile_gor[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .mesh_w_in  (mesh_east[2]),
    .mesh_w_out (mesh_west[3]),
    .sp_in      (sp_east[2]),
    .mesh_e_in  (mesh_e_in & {16{mesh_e_sel}}),
    .mesh_e_out (mesh_east[3]),
    .sp_out     (column_out),
    .mem_rdata  (mem_rdata[3]),
    .mem_wdata  (mem_wdata[3]),
    .mem_wmask  (mem_wmask[3]),
    .mem_addr   (mem_addr[3]),
    .mem_ren    (mem_ren[3]),
    .mem_wen    (mem_wen[3])
  );

  assign mesh_w_out      = mesh_west[0];
  assign mesh_e_out      = mesh_east[3];
  assign scan_out[40:32] = '0;

  // --------------------------------------------------------------------------
  // PE-memory ports
  // --------------------------------------------------------------------------
  if (PLANE_BITS != 128) begin : g_plane_check
    $error("pea_slice: a tile plane must fill its two 64-bit SRAMs");
  end

  pea_memport u_memport0 (
    .clk       (tile_clk[0]),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .mem_addr  (mem_addr[0]),
    .mem_ren   (mem_ren[0]),
    .mem_wen   (mem_wen[0]),
    .mem_wdata (mem_wdata[0]),
    .mem_wmask (mem_wmask[0]),
    .mem_rdata (mem_rdata[0]),
    .west_men  (pemem_men[0]),
    .west_wen  (pemem_wen[0]),
    .west_ren  (pemem_ren[0]),
    .west_addr (pemem_addr[0]),
    .west_din  (pemem_din[0]),
    .west_bm   (pemem_bm[0]),
    .west_dout (pemem_dout[0]),
    .east_men  (pemem_men[1]),
    .east_wen  (pemem_wen[1]),
    .east_ren  (pemem_ren[1]),
    .east_addr (pemem_addr[1]),
    .east_din  (pemem_din[1]),
    .east_bm   (pemem_bm[1]),
    .east_dout (pemem_dout[1])
  );

  pea_memport u_memport1 (
    .clk       (tile_clk[1]),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .mem_addr  (mem_addr[1]),
    .mem_ren   (mem_ren[1]),
    .mem_wen   (mem_wen[1]),
    .mem_wdata (mem_wdata[1]),
    .mem_wmask (mem_wmask[1]),
    .mem_rdata (mem_rdata[1]),
    .west_men  (pemem_men[2]),
    .west_wen  (pemem_wen[2]),
    .west_ren  (pemem_ren[2]),
    .west_addr (pemem_addr[2]),
    .west_din  (pemem_din[2]),
    .west_bm   (pemem_bm[2]),
    .west_dout (pemem_dout[2]),
    .east_men  (pemem_men[3]),
    .east_wen  (pemem_wen[3]),
    .east_ren  (pemem_ren[3]),
    .east_addr (pemem_addr[3]),
    .east_din  (pemem_din[3]),
    .east_bm   (pemem_bm[3]),
    .east_dout (pemem_dout[3])
  );

  pea_memport u_memport2 (
    .clk       (tile_clk[2]),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .mem_addr  (mem_addr[2]),
    .mem_ren   (mem_ren[2]),
    .mem_wen   (mem_wen[2]),
    .mem_wdata (mem_wdata[2]),
    .mem_wmask (mem_wmask[2]),
    .mem_rdata (mem_rdata[2]),
    .west_men  (pemem_men[4]),
    .west_wen  (pemem_wen[4]),
    .west_ren  (pemem_ren[4]),
    .west_addr (pemem_addr[4]),
    .west_din  (pemem_din[4]),
    .west_bm   (pemem_bm[4]),
    .west_dout (pemem_dout[4]),
    .east_men  (pemem_men[5]),
    .east_wen  (pemem_wen[5]),
    .east_ren  (pemem_ren[5]),
    .east_addr (pemem_addr[5]),
    .east_din  (pemem_din[5]),
    .east_bm   (pemem_bm[5]),
    .east_dout (pemem_dout[5])
  );

  pea_memport u_memport3 (
    .clk       (tile_clk[3]),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .mem_addr  (mem_addr[3]),
    .mem_ren   (mem_ren[3]),
    .mem_wen   (mem_wen[3]),
    .mem_wdata (mem_wdata[3]),
    .mem_wmask (mem_wmask[3]),
    .mem_rdata (mem_rdata[3]),
    .west_men  (pemem_men[6]),
    .west_wen  (pemem_wen[6]),
    .west_ren  (pemem_ren[6]),
    .west_addr (pemem_addr[6]),
    .west_din  (pemem_din[6]),
    .west_bm   (pemem_bm[6]),
    .west_dout (pemem_dout[6]),
    .east_men  (pemem_men[7]),
    .east_wen  (pemem_wen[7]),
    .east_ren  (pemem_ren[7]),
    .east_addr (pemem_addr[7]),
    .east_din  (pemem_din[7]),
    .east_bm   (pemem_bm[7]),
    .east_dout (pemem_dout[7])
  );

  // --------------------------------------------------------------------------
  // PE memories
  // --------------------------------------------------------------------------
  pea_sram512x64 u_pemem0 (
    .clk  (tile_clk[0]),
    .men  (pemem_men[0]),
    .wen  (pemem_wen[0]),
    .ren  (pemem_ren[0]),
    .addr (pemem_addr[0]),
    .din  (pemem_din[0]),
    .bm   (pemem_bm[0]),
    .dout (pemem_dout[0])
  );

  pea_sram512x64 u_pemem1 (
    .clk  (tile_clk[0]),
    .men  (pemem_men[1]),
    .wen  (pemem_wen[1]),
    .ren  (pemem_ren[1]),
    .addr (pemem_addr[1]),
    .din  (pemem_din[1]),
    .bm   (pemem_bm[1]),
    .dout (pemem_dout[1])
  );

  pea_sram512x64 u_pemem2 (
    .clk  (tile_clk[1]),
    .men  (pemem_men[2]),
    .wen  (pemem_wen[2]),
    .ren  (pemem_ren[2]),
    .addr (pemem_addr[2]),
    .din  (pemem_din[2]),
    .bm   (pemem_bm[2]),
    .dout (pemem_dout[2])
  );

  pea_sram512x64 u_pemem3 (
    .clk  (tile_clk[1]),
    .men  (pemem_men[3]),
    .wen  (pemem_wen[3]),
    .ren  (pemem_ren[3]),
    .addr (pemem_addr[3]),
    .din  (pemem_din[3]),
    .bm   (pemem_bm[3]),
    .dout (pemem_dout[3])
  );

  pea_sram512x64 u_pemem4 (
    .clk  (tile_clk[2]),
    .men  (pemem_men[4]),
    .wen  (pemem_wen[4]),
    .ren  (pemem_ren[4]),
    .addr (pemem_addr[4]),
    .din  (pemem_din[4]),
    .bm   (pemem_bm[4]),
    .dout (pemem_dout[4])
  );

  pea_sram512x64 u_pemem5 (
    .clk  (tile_clk[2]),
    .men  (pemem_men[5]),
    .wen  (pemem_wen[5]),
    .ren  (pemem_ren[5]),
    .addr (pemem_addr[5]),
    .din  (pemem_din[5]),
    .bm   (pemem_bm[5]),
    .dout (pemem_dout[5])
  );

  pea_sram512x64 u_pemem6 (
    .clk  (tile_clk[3]),
    .men  (pemem_men[6]),
    .wen  (pemem_wen[6]),
    .ren  (pemem_ren[6]),
    .addr (pemem_addr[6]),
    .din  (pemem_din[6]),
    .bm   (pemem_bm[6]),
    .dout (pemem_dout[6])
  );

  pea_sram512x64 u_pemem7 (
    .clk  (tile_clk[3]),
    .men  (pemem_men[7]),
    .wen  (pemem_wen[7]),
    .ren  (pemem_ren[7]),
    .addr (pemem_addr[7]),
    .din  (pemem_din[7]),
    .bm   (pemem_bm[7]),
    .dout (pemem_dout[7])
  );

endmodule
