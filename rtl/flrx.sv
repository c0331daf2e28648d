module flrx #(
  parameter int ACS_UNITS = 16
) (
  // clocks, resets, modes
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        smp_clk,
  input  logic        rec_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        smp_rst_n,
  input  logic        rec_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // clock stop
  input  logic        core_stop_req,
  input  logic        cfg_stop_req,
  input  logic        smp_stop_req,
  input  logic        rec_stop_req,
  output logic        core_stop_ack,
  output logic        cfg_stop_ack,
  output logic        smp_stop_ack,
  output logic        rec_stop_ack,

  // sample input
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [2:0]  sample_chan,

  // axi4-lite slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // axi4-stream master
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [2:0]  m_axis_tid,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // status
  output logic [7:0]  status_lock,
  output logic        irq
);

  // clock control
  logic core_clk_free;
  logic core_clk_gated;
  logic core_reset_n;
  logic core_reset_sync_n;
  logic core_in_reset;
  logic core_running;
  logic cfg_clk_free;
  logic cfg_clk_gated;
  logic cfg_reset_n;
  logic cfg_reset_sync_n;
  logic cfg_running;
  logic smp_clk_free;
  logic smp_clk_gated;
  logic smp_reset_n;
  logic smp_reset_sync_n;
  logic smp_running;
  logic rec_clk_free;
  logic rec_clk_gated;
  logic rec_reset_n;
  logic rec_reset_sync_n;
  logic rec_running;

  clkctl u_clkctl_core (
    .clk_in     (core_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_in_n   (core_rst_n),
    .stop_req   (core_stop_req),
    .clk_free   (core_clk_free),
    .clk_gated  (core_clk_gated),
    .rst_n      (core_reset_n),
    .rst_sync_n (core_reset_sync_n),
    .in_reset   (core_in_reset),
    .stop_ack   (core_stop_ack),
    .running    (core_running)
  );

  clkctl u_clkctl_cfg (
    .clk_in     (cfg_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_in_n   (cfg_rst_n),
    .stop_req   (cfg_stop_req),
    .clk_free   (cfg_clk_free),
    .clk_gated  (cfg_clk_gated),
    .rst_n      (cfg_reset_n),
    .rst_sync_n (cfg_reset_sync_n),
    .in_reset   (),
    .stop_ack   (cfg_stop_ack),
    .running    (cfg_running)
  );

  clkctl u_clkctl_smp (
    .clk_in     (smp_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_in_n   (smp_rst_n),
    .stop_req   (smp_stop_req),
    .clk_free   (smp_clk_free),
    .clk_gated  (smp_clk_gated),
    .rst_n      (smp_reset_n),
    .rst_sync_n (smp_reset_sync_n),
    .in_reset   (),
    .stop_ack   (smp_stop_ack),
    .running    (smp_running)
  );

  clkctl u_clkctl_rec (
    .clk_in     (rec_clk),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .rst_in_n   (rec_rst_n),
    .stop_req   (rec_stop_req),
    .clk_free   (rec_clk_free),
    .clk_gated  (rec_clk_gated),
    .rst_n      (rec_reset_n),
    .rst_sync_n (rec_reset_sync_n),
    .in_reset   (),
    .stop_ack   (rec_stop_ack),
    .running    (rec_running)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // registers
  logic [7:0]  cfg_chan_en;
  logic [15:0] cfg_chan_mod;
  logic [47:0] cfg_frame_len;
  logic [3:0]  irq_enable;
  logic [3:0]  clear_req;
  logic [3:0]  clear_ack;
  logic [7:0]  lock;
  logic [3:0]  events;
  logic [31:0] count_decoded;
  logic [31:0] count_corrected;
  logic [31:0] count_failed;
  logic [31:0] count_dropped;
  logic [31:0] count_lost;
  logic [31:0] count_gaps;

  regs #(
    .ACS_UNITS (ACS_UNITS)
  ) u_regs (
    .scan_en (scan_en),
    .clk_free        (cfg_clk_free),
    .clk             (cfg_clk_gated),
    .rst_n           (cfg_reset_n),
    .srst_n          (cfg_reset_sync_n),
    .running         (cfg_running),
    .core_in_reset   (core_in_reset),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .cfg_chan_en     (cfg_chan_en),
    .cfg_chan_mod    (cfg_chan_mod),
    .cfg_frame_len   (cfg_frame_len),
    .irq_enable      (irq_enable),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .lock            (status_lock),
    .events          (events),
    .count_decoded   (count_decoded),
    .count_corrected (count_corrected),
    .count_failed    (count_failed),
    .count_dropped   (count_dropped),
    .count_lost      (count_lost),
    .count_gaps      (count_gaps)
  );

  // sample input
  logic        fifo_valid;
  logic [27:0] fifo_data;
  logic        fifo_pop;

  sample_fifo u_sample_fifo (
    .scan_en (scan_en),
    .smp_clk_free (smp_clk_free),
    .smp_clk      (smp_clk_gated),
    .smp_rst_n    (smp_reset_n),
    .smp_running  (smp_running),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .sample_chan  (sample_chan),
    .core_clk     (core_clk_gated),
    .core_rst_n   (core_reset_n),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop)
  );

  // preamble synchronizer
  logic        psync_ram_en;
  logic        psync_ram_we;
  logic [3:0]  psync_ram_wmask;
  logic [7:0]  psync_ram_addr;
  logic [31:0] psync_ram_wdata;
  logic [31:0] psync_ram_rdata;
  logic        st1_we;
  logic [1:0]  st1_slot;
  logic [8:0]  st1_addr;
  logic [31:0] st1_data;
  logic        sym_done;
  logic [2:0]  sym_chan;
  logic [1:0]  sym_slot;
  logic [3:0]  sym_valid;
  logic        eq_valid;
  logic [1:0]  eq_mod;
  logic        eq_first;
  logic        band_done;
  logic [2:0]  band_chan;
  logic [1:0]  band_slot;
  logic        band_pass;
  logic        ev_gap;

  psync u_psync (
    .scan_en (scan_en),
    .clk           (core_clk_gated),
    .rst_n         (core_reset_n),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .cfg_chan_en   (cfg_chan_en),
    .cfg_chan_mod  (cfg_chan_mod),
    .cfg_frame_len (cfg_frame_len),
    .ram_en        (psync_ram_en),
    .ram_we        (psync_ram_we),
    .ram_wmask     (psync_ram_wmask),
    .ram_addr      (psync_ram_addr),
    .ram_wdata     (psync_ram_wdata),
    .ram_rdata     (psync_ram_rdata),
    .st1_we        (st1_we),
    .st1_slot      (st1_slot),
    .st1_addr      (st1_addr),
    .st1_data      (st1_data),
    .sym_done      (sym_done),
    .sym_chan      (sym_chan),
    .sym_slot      (sym_slot),
    .sym_valid     (sym_valid),
    .eq_valid      (eq_valid),
    .eq_mod        (eq_mod),
    .eq_first      (eq_first),
    .band_done     (band_done),
    .band_chan     (band_chan),
    .band_slot     (band_slot),
    .band_pass     (band_pass),
    .lock          (lock),
    .ev_gap        (ev_gap)
  );

  sram_256x32 psync_ram (
    .scan_en (scan_en),
    .clk   (core_clk_gated),
    .en    (psync_ram_en),
    .we    (psync_ram_we),
    .wmask (psync_ram_wmask),
    .addr  (psync_ram_addr),
    .wdata (psync_ram_wdata),
    .rdata (psync_ram_rdata)
  );

  // fft and window memories
  logic [3:0]  win_wr_en;
  logic [8:0]  win_wr_addr;
  logic [31:0] win_wr_data;
  logic        win_rd_en;
  logic [8:0]  win_rd_addr;
  logic [31:0] win_rd_data [4];
  logic        trk_start;
  logic [2:0]  trk_chan;
  logic [1:0]  trk_slot;
  logic [3:0]  trk_valid;
  logic        trk_eq_valid;
  logic [1:0]  trk_eq_mod;
  logic        trk_eq_first;
  logic        trk_rd_en;
  logic [8:0]  trk_rd_addr;
  logic        trk_done;

  fft u_fft (
    .scan_en (scan_en),
    .clk          (core_clk_gated),
    .rst_n        (core_reset_n),
    .st1_we       (st1_we),
    .st1_slot     (st1_slot),
    .st1_addr     (st1_addr),
    .st1_data     (st1_data),
    .sym_done     (sym_done),
    .sym_chan     (sym_chan),
    .sym_slot     (sym_slot),
    .sym_valid    (sym_valid),
    .eq_valid     (eq_valid),
    .eq_mod       (eq_mod),
    .eq_first     (eq_first),
    .win_wr_en    (win_wr_en),
    .win_wr_addr  (win_wr_addr),
    .win_wr_data  (win_wr_data),
    .win_rd_en    (win_rd_en),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data0 (win_rd_data[0]),
    .win_rd_data1 (win_rd_data[1]),
    .win_rd_data2 (win_rd_data[2]),
    .win_rd_data3 (win_rd_data[3]),
    .trk_start    (trk_start),
    .trk_chan     (trk_chan),
    .trk_slot     (trk_slot),
    .trk_valid    (trk_valid),
    .trk_eq_valid (trk_eq_valid),
    .trk_eq_mod   (trk_eq_mod),
    .trk_eq_first (trk_eq_first),
    .trk_rd_en    (trk_rd_en),
    .trk_rd_addr  (trk_rd_addr),
    .trk_done     (trk_done),
    .band_done    (band_done),
    .band_chan    (band_chan),
    .band_slot    (band_slot),
    .band_pass    (band_pass)
  );

  sram_512x32 window_ram0 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (win_wr_en[0]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[0])
  );

  sram_512x32 window_ram1 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (win_wr_en[1]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[1])
  );

  sram_512x32 window_ram2 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (win_wr_en[2]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[2])
  );

  sram_512x32 window_ram3 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (win_wr_en[3]),
    .wr_addr (win_wr_addr),
    .wr_data (win_wr_data),
    .rd_en   (win_rd_en),
    .rd_addr (win_rd_addr),
    .rd_data (win_rd_data[3])
  );

  // channel tracker, equalizer and demapper
  logic        eqd_valid;
  logic [29:0] eqd_re;
  logic [29:0] eqd_im;
  logic [27:0] eqd_energy;
  logic [1:0]  eqd_mod;
  logic [5:0]  eqd_level;
  logic        eqd_mantissa;
  logic [2:0]  eqd_chan;
  logic        eqd_first;
  logic        llr_valid;
  logic [2:0]  llr_chan;
  logic [7:0]  llr_pair;
  logic        llr_first;

  tracker u_tracker (
    .scan_en (scan_en),
    .clk          (core_clk_gated),
    .rst_n        (core_reset_n),
    .trk_start    (trk_start),
    .trk_chan     (trk_chan),
    .trk_slot     (trk_slot),
    .trk_valid    (trk_valid),
    .trk_eq_valid (trk_eq_valid),
    .trk_eq_mod   (trk_eq_mod),
    .trk_eq_first (trk_eq_first),
    .trk_rd_en    (trk_rd_en),
    .trk_rd_addr  (trk_rd_addr),
    .win_rd_data0 (win_rd_data[0]),
    .win_rd_data1 (win_rd_data[1]),
    .win_rd_data2 (win_rd_data[2]),
    .win_rd_data3 (win_rd_data[3]),
    .trk_done     (trk_done),
    .eqd_valid    (eqd_valid),
    .eqd_re       (eqd_re),
    .eqd_im       (eqd_im),
    .eqd_energy   (eqd_energy),
    .eqd_mod      (eqd_mod),
    .eqd_level    (eqd_level),
    .eqd_mantissa (eqd_mantissa),
    .eqd_chan     (eqd_chan),
    .eqd_first    (eqd_first)
  );

  eqdemap u_eqdemap (
    .scan_en (scan_en),
    .clk          (core_clk_gated),
    .rst_n        (core_reset_n),
    .eqd_valid    (eqd_valid),
    .eqd_re       (eqd_re),
    .eqd_im       (eqd_im),
    .eqd_energy   (eqd_energy),
    .eqd_mod      (eqd_mod),
    .eqd_level    (eqd_level),
    .eqd_mantissa (eqd_mantissa),
    .eqd_chan     (eqd_chan),
    .eqd_first    (eqd_first),
    .llr_valid    (llr_valid),
    .llr_chan     (llr_chan),
    .llr_pair     (llr_pair),
    .llr_first    (llr_first)
  );

  // deinterleaver
  logic [1:0]  dram_wr_en;
  logic [9:0]  dram_wr_addr;
  logic [7:0]  dram_wr_data;
  logic [1:0]  dram_rd_en;
  logic [9:0]  dram_rd_addr;
  logic [7:0]  dram_rd_data0;
  logic [7:0]  dram_rd_data1;
  logic [7:0]  part_ready;
  logic [7:0]  part_ram;
  logic [15:0] part_block;
  logic        part_take;
  logic [2:0]  part_take_chan;
  logic        part_release;
  logic        ev_overrun;

  deint u_deint (
    .scan_en (scan_en),
    .clk            (core_clk_gated),
    .rst_n          (core_reset_n),
    .llr_valid      (llr_valid),
    .llr_chan       (llr_chan),
    .llr_pair       (llr_pair),
    .llr_first      (llr_first),
    .dram_wr_en     (dram_wr_en),
    .dram_wr_addr   (dram_wr_addr),
    .dram_wr_data   (dram_wr_data),
    .part_ready     (part_ready),
    .part_ram       (part_ram),
    .part_block     (part_block),
    .part_take      (part_take),
    .part_take_chan (part_take_chan),
    .part_release   (part_release),
    .ev_overrun     (ev_overrun)
  );

  sram_1024x8 deint_ram0 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (dram_wr_en[0]),
    .wr_addr (dram_wr_addr),
    .wr_data (dram_wr_data),
    .rd_en   (dram_rd_en[0]),
    .rd_addr (dram_rd_addr),
    .rd_data (dram_rd_data0)
  );

  sram_1024x8 deint_ram1 (
    .scan_en (scan_en),
    .clk     (core_clk_gated),
    .wr_en   (dram_wr_en[1]),
    .wr_addr (dram_wr_addr),
    .wr_data (dram_wr_data),
    .rd_en   (dram_rd_en[1]),
    .rd_addr (dram_rd_addr),
    .rd_data (dram_rd_data1)
  );

  // viterbi decoder
  logic [1:0]  surv_en;
  logic [1:0]  surv_we;
  logic [3:0]  surv_wmask;
  logic [7:0]  surv_addr0;
  logic [7:0]  surv_addr1;
  logic [31:0] surv_wdata;
  logic [31:0] surv_rdata0;
  logic [31:0] surv_rdata1;
  logic [7:0]  rs_slot_held;
  logic        dec_valid;
  logic [2:0]  dec_chan;
  logic [5:0]  dec_pos;
  logic [7:0]  dec_byte;
  logic        dec_done;
  logic [2:0]  dec_done_chan;
  logic [1:0]  dec_done_block;

  viterbi #(
    .ACS_UNITS (ACS_UNITS)
  ) u_viterbi (
    .scan_en (scan_en),
    .clk            (core_clk_gated),
    .rst_n          (core_reset_n),
    .part_ready     (part_ready),
    .part_ram       (part_ram),
    .part_block     (part_block),
    .part_take      (part_take),
    .part_take_chan (part_take_chan),
    .part_release   (part_release),
    .dram_rd_en     (dram_rd_en),
    .dram_rd_addr   (dram_rd_addr),
    .dram_rd_data0  (dram_rd_data0),
    .dram_rd_data1  (dram_rd_data1),
    .surv_en        (surv_en),
    .surv_we        (surv_we),
    .surv_wmask     (surv_wmask),
    .surv_addr0     (surv_addr0),
    .surv_addr1     (surv_addr1),
    .surv_wdata     (surv_wdata),
    .surv_rdata0    (surv_rdata0),
    .surv_rdata1    (surv_rdata1),
    .rs_slot_held   (rs_slot_held),
    .dec_valid      (dec_valid),
    .dec_chan       (dec_chan),
    .dec_pos        (dec_pos),
    .dec_byte       (dec_byte),
    .dec_done       (dec_done),
    .dec_done_chan  (dec_done_chan),
    .dec_done_block (dec_done_block)
  );

  sram_256x32 survivor_ram0 (
    .scan_en (scan_en),
    .clk   (core_clk_gated),
    .en    (surv_en[0]),
    .we    (surv_we[0]),
    .wmask (surv_wmask),
    .addr  (surv_addr0),
    .wdata (surv_wdata),
    .rdata (surv_rdata0)
  );

  sram_256x32 survivor_ram1 (
    .scan_en (scan_en),
    .clk   (core_clk_gated),
    .en    (surv_en[1]),
    .we    (surv_we[1]),
    .wmask (surv_wmask),
    .addr  (surv_addr1),
    .wdata (surv_wdata),
    .rdata (surv_rdata1)
  );

  // reed-solomon decoder and output queue
  logic        rs_ram_en;
  logic        rs_ram_we;
  logic [3:0]  rs_ram_wmask;
  logic [7:0]  rs_ram_addr;
  logic [31:0] rs_ram_wdata;
  logic [31:0] rs_ram_rdata;
  logic        sf_wr_en;
  logic [40:0] sf_wr_data;
  logic        sf_wr_ready;
  logic        sf_abort;
  logic        sf_lost;
  logic        ev_uncorrectable;
  logic        ev_dropped;
  logic        ev_lost;
  logic        ev_corrected;
  logic        ev_decoded;

  rs_decoder u_rs (
    .scan_en (scan_en),
    .clk              (core_clk_gated),
    .rst_n            (core_reset_n),
    .dec_valid        (dec_valid),
    .dec_chan         (dec_chan),
    .dec_pos          (dec_pos),
    .dec_byte         (dec_byte),
    .dec_done         (dec_done),
    .dec_done_chan    (dec_done_chan),
    .dec_done_block   (dec_done_block),
    .rs_slot_held     (rs_slot_held),
    .ram_en           (rs_ram_en),
    .ram_we           (rs_ram_we),
    .ram_wmask        (rs_ram_wmask),
    .ram_addr         (rs_ram_addr),
    .ram_wdata        (rs_ram_wdata),
    .ram_rdata        (rs_ram_rdata),
    .sf_wr_en         (sf_wr_en),
    .sf_wr_data       (sf_wr_data),
    .sf_wr_ready      (sf_wr_ready),
    .sf_abort         (sf_abort),
    .sf_lost          (sf_lost),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_dropped       (ev_dropped),
    .ev_lost          (ev_lost),
    .ev_corrected     (ev_corrected),
    .ev_decoded       (ev_decoded)
  );

  sram_256x32 rs_ram (
    .scan_en (scan_en),
    .clk   (core_clk_gated),
    .en    (rs_ram_en),
    .we    (rs_ram_we),
    .wmask (rs_ram_wmask),
    .addr  (rs_ram_addr),
    .wdata (rs_ram_wdata),
    .rdata (rs_ram_rdata)
  );

  // stream output
  logic        rec_valid;
  logic [40:0] rec_data;
  logic        rec_pop;

  stream_fifo u_stream_fifo (
    .scan_en (scan_en),
    .core_clk    (core_clk_gated),
    .core_rst_n  (core_reset_n),
    .sf_wr_en    (sf_wr_en),
    .sf_wr_data  (sf_wr_data),
    .sf_wr_ready (sf_wr_ready),
    .sf_abort    (sf_abort),
    .sf_lost     (sf_lost),
    .rec_clk     (rec_clk_gated),
    .rec_rst_n   (rec_reset_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_pop     (rec_pop),
    .rec_clk_free (rec_clk_free),
    .port_valid  (m_axis_tvalid),
    .port_ready  (m_axis_tready),
    .port_last   (m_axis_tlast)
  );

  axis_master u_axis (
    .scan_en (scan_en),
    .rec_clk_free  (rec_clk_free),
    .rec_rst_n     (rec_reset_n),
    .rec_running   (rec_running),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_pop       (rec_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // status and interrupt
  core_status u_status (
    .scan_en (scan_en),
    .clk              (core_clk_gated),
    .srst_n           (core_reset_sync_n),
    .lock             (lock),
    .ev_gap           (ev_gap),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_dropped       (ev_dropped | ev_overrun),
    .ev_lost          (ev_lost),
    .ev_corrected     (ev_corrected),
    .ev_decoded       (ev_decoded),
    .irq_enable       (irq_enable),
    .clear_req        (clear_req),
    .clear_ack        (clear_ack),
    .status_lock      (status_lock),
    .irq              (irq),
    .events           (events),
    .count_decoded    (count_decoded),
    .count_corrected  (count_corrected),
    .count_failed     (count_failed),
    .count_dropped    (count_dropped),
    .count_lost       (count_lost),
    .count_gaps       (count_gaps)
  );

endmodule
