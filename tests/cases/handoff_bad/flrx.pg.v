module flrx (core_clk,
    core_rst_n,
    irq,
    status_lock,
    VPWR,
    VGND);
 input core_clk;
 input core_rst_n;
 output irq;
 output [1:0] status_lock;
 inout VPWR;
 inout VGND;

 sky130_fd_sc_hd__dfrtp_1 irq_flop (.CLK(core_clk),
    .D(core_rst_n),
    .RESET_B(core_rst_n),
    .Q(irq),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__conb_1 status_tie (.LO(status_lock[0]),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
 sky130_fd_sc_hd__conb_1 status_tie_1 (.LO(status_lock[1]),
    .VGND(VGND),
    .VNB(VGND),
    .VPB(VPWR),
    .VPWR(VPWR));
endmodule
