module viterbi_rs_pair (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  part_ready,
  input  logic [7:0]  part_ram,
  input  logic [15:0] part_block,
  output logic        part_take,
  output logic [2:0]  part_take_chan,
  output logic        part_release,

  output logic [1:0]  dram_rd_en,
  output logic [9:0]  dram_rd_addr,
  input  logic [7:0]  dram_rd_data0,
  input  logic [7:0]  dram_rd_data1,

  output logic [1:0]  surv_en,
  output logic [1:0]  surv_we,
  output logic [3:0]  surv_wmask,
  output logic [7:0]  surv_addr0,
  output logic [7:0]  surv_addr1,
  output logic [31:0] surv_wdata,
  input  logic [31:0] surv_rdata0,
  input  logic [31:0] surv_rdata1,

  output logic        ram_en,
  output logic        ram_we,
  output logic [3:0]  ram_wmask,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic        sf_wr_en,
  output logic [40:0] sf_wr_data,
  input  logic        sf_wr_ready,
  input  logic        sf_abort,

  output logic        ev_uncorrectable,
  output logic        ev_dropped,
  output logic        ev_lost,
  output logic        ev_corrected,
  output logic        ev_decoded
);

  logic [7:0] rs_slot_held;
  logic       dec_valid;
  logic [2:0] dec_chan;
  logic [5:0] dec_pos;
  logic [7:0] dec_byte;
  logic       dec_done;
  logic [2:0] dec_done_chan;
  logic [1:0] dec_done_block;

  viterbi u_viterbi (
    .scan_en (1'b0),
    .clk            (clk),
    .rst_n          (rst_n),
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

  rs_decoder u_rs (
    .scan_en (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .dec_valid        (dec_valid),
    .dec_chan         (dec_chan),
    .dec_pos          (dec_pos),
    .dec_byte         (dec_byte),
    .dec_done         (dec_done),
    .dec_done_chan    (dec_done_chan),
    .dec_done_block   (dec_done_block),
    .rs_slot_held     (rs_slot_held),
    .ram_en           (ram_en),
    .ram_we           (ram_we),
    .ram_wmask        (ram_wmask),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (ram_rdata),
    .sf_wr_en         (sf_wr_en),
    .sf_wr_data       (sf_wr_data),
    .sf_wr_ready      (sf_wr_ready),
    .sf_abort         (sf_abort),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_dropped       (ev_dropped),
    .ev_lost          (ev_lost),
    .ev_corrected     (ev_corrected),
    .ev_decoded       (ev_decoded)
  );

endmodule
