module flrx (core_clk,
    core_rst_n,
    irq,
    status_lock);
 input core_clk;
 input core_rst_n;
 output irq;
 output [1:0] status_lock;

 sky130_fd_sc_hd__dfrtp_1 irq_flop (.CLK(core_clk),
    .D(core_rst_n),
    .RESET_B(core_rst_n),
    .Q(irq));
 sky130_fd_sc_hd__conb_1 status_tie (.LO(status_lock[0]));
 sky130_fd_sc_hd__conb_1 status_tie_1 (.LO(status_lock[1]));
endmodule
