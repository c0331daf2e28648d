bind sample_fifo fifo_pointer_monitor #(
  .NAME         ("sample FIFO"),
  .WRITE_DOMAIN (2),
  .READ_DOMAIN  (0)
) u_fifo_pointer_monitor (
  .write_clk   (smp_clk),
  .write_rst_n (smp_rst_n),
  .write_clear (smp_clear),
  .write_bin   (wr_bin),
  .write_gray  (wr_gray),
  .read_seen   (rd_gray_sync),
  .commit_bin  (2'd0),
  .commit_gray (2'd0),
  .read_clk    (core_clk),
  .read_rst_n  (core_rst_n),
  .read_clear  (core_clear),
  .read_bin    (rd_bin),
  .read_gray   (rd_gray),
  .write_seen  (wr_gray_sync),
  .sent_bin    (2'd0),
  .sent_gray   (2'd0),
  .commit_seen (2'd0)
);

// the stream side keeps no copy of the write pointer, only of the packet count
bind stream_fifo fifo_pointer_monitor #(
  .NAME         ("stream FIFO"),
  .WRITE_DOMAIN (0),
  .READ_DOMAIN  (3)
) u_fifo_pointer_monitor (
  .write_clk   (core_clk),
  .write_rst_n (core_rst_n),
  .write_clear (core_clear),
  .write_bin   (wr_bin),
  .write_gray  (wr_gray),
  .read_seen   (rd_gray_sync),
  .commit_bin  (commit_bin),
  .commit_gray (commit_gray),
  .read_clk    (rec_clk),
  .read_rst_n  (rec_rst_n),
  .read_clear  (rec_clear),
  .read_bin    (rd_bin),
  .read_gray   (rd_gray),
  .write_seen  (5'd0),
  .sent_bin    (sent_bin),
  .sent_gray   (sent_gray),
  .commit_seen (commit_gray_sync)
);
