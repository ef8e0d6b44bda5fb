// Arklow-MDET top level
module arklow_mdet #(
    parameter LANES = 2
) (
    input          core_clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,

    input          s_axis_est_tvalid,
    input  [47:0]  s_axis_est_tdata,
    input          s_axis_est_tlast,
    input          s_axis_est_tuser,
    input          s_axis_rx_tvalid,
    input  [47:0]  s_axis_rx_tdata,
    input          s_axis_rx_tlast,

    output         m_axis_eq_tvalid,
    output [191:0] m_axis_eq_tdata,
    output         m_axis_eq_tlast,

    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          scan_en,
    // Chains are stitched by the flow after placement, which connects these
    /* verilator lint_off UNUSEDSIGNAL */
    input  [8:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [8:0]   scan_out
);

    // Resets
    wire           core_rst;
    wire           ring_rst;

    // Input stage
    wire           ctrl_enable;
    wire [2:0]     anchor_next;
    wire           est_valid;
    wire [47:0]    est_data;
    wire           est_first;
    wire           est_last;
    wire           est_user;
    wire [2:0]     est_tag;
    wire           rx_ok;
    wire           est_frame_err;
    wire           rx_frame_err;

    // Channel-estimate memory
    wire           hmem_wen;
    wire [5:0]     hmem_waddr;
    wire [127:0]   hmem_wdata;
    wire           hmem_ren;
    wire [5:0]     hmem_raddr;
    wire [127:0]   hmem_rdata;

    // Sample buffer
    wire           sb_wen;
    wire [47:0]    sb_wdata;
    wire [8:0]     sb_wptr;
    wire           sb_ren;
    wire [8:0]     sb_raddr;
    wire [47:0]    sb_rdata;
    wire [3:0]     sbuf_wen;
    wire [6:0]     sbuf_waddr;
    wire [63:0]    sbuf_wdata;
    wire [3:0]     sbuf_ren;
    wire [6:0]     sbuf_raddr;
    wire [63:0]    sbuf_rdata0;
    wire [63:0]    sbuf_rdata1;
    wire [63:0]    sbuf_rdata2;
    wire [63:0]    sbuf_rdata3;

    // Gram unit to array
    wire           gram_valid;
    wire [2:0]     gram_tag;
    wire [5:0]     gram_exp;
    wire [71:0]    gram_diag;
    wire [215:0]   gram_offd;
    wire           gj_start;
    wire           gj_busy;
    wire           gj_done;
    wire [2:0]     v_tag;
    wire [31:0]    v_exp;
    wire [575:0]   v_mant;
    wire [63:0]    v_sinr;

    // Filter product to banks
    wire           fp_busy;
    wire           fp_done;
    wire [3:0]     fp_done_copy;
    wire [7:0]     fp_done_tag;
    wire           fbank_wen;
    wire           fbank_parity;
    wire           fbank_e_wen;
    wire           fbank_o_wen;
    wire [5:0]     fbank_waddr;
    wire [127:0]   fbank_wdata;
    wire           fbank_e_ren;
    wire [5:0]     fbank_e_raddr;
    wire [127:0]   fbank_e_rdata;
    wire           fbank_o_ren;
    wire [5:0]     fbank_o_raddr;
    wire [127:0]   fbank_o_rdata;

    // Records and output
    wire [15:0]    cycle_count;
    wire           rb_valid;
    wire [15:0]    rb_t0;
    wire [8:0]     rb_sbuf_base;
    wire [2:0]     rb_tag0;
    wire [2:0]     rb_tag1;
    wire           rb_hold;
    wire           rb_last;
    wire           interp_valid;
    wire [3:0]     interp_antenna;
    wire [3:0]     interp_offset;
    wire           interp_group;
    wire [2:0]     interp_tag0;
    wire [2:0]     interp_tag1;
    wire           interp_hold;
    wire           coef_valid;
    wire           coef_first;
    wire           coef_last;
    wire [7:0]     coef_exp;
    wire [LANES*48-1:0] coef_data;
    wire [63:0]    sinr_data;
    wire           sc_done;

    // Status events
    wire           late_rb;
    wire           anchor_done;
    wire [15:0]    anchor_lat;

    // Register ring crossing
    wire           req_toggle;
    wire           req_write;
    wire [7:0]     req_addr;
    wire [31:0]    req_wdata;
    wire           ack_toggle;
    wire [1:0]     resp_status;
    wire [31:0]    resp_rdata;

    // Resets
    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n_in(rst_n),
        .rst(core_rst)
    );

    reset_sync u_ring_reset (
        .clk(ring_clk),
        .rst_n_in(ring_rst_n),
        .rst(ring_rst)
    );

    // Input stage
    axis_in #(
        .LANES(LANES)
    ) u_axis_in (
        .clk(core_clk),
        .rst(core_rst),
        .ctrl_enable(ctrl_enable),
        .s_axis_est_tvalid(s_axis_est_tvalid),
        .s_axis_est_tdata(s_axis_est_tdata),
        .s_axis_est_tlast(s_axis_est_tlast),
        .s_axis_est_tuser(s_axis_est_tuser),
        .s_axis_rx_tvalid(s_axis_rx_tvalid),
        .s_axis_rx_tdata(s_axis_rx_tdata),
        .s_axis_rx_tlast(s_axis_rx_tlast),
        .anchor_next(anchor_next),
        .est_valid(est_valid),
        .est_data(est_data),
        .est_first(est_first),
        .est_last(est_last),
        .est_user(est_user),
        .est_tag(est_tag),
        .hmem_wen(hmem_wen),
        .hmem_waddr(hmem_waddr),
        .hmem_wdata(hmem_wdata),
        .sb_wen(sb_wen),
        .sb_wdata(sb_wdata),
        .rx_ok(rx_ok),
        .est_frame_err(est_frame_err),
        .rx_frame_err(rx_frame_err)
    );

    // Channel-estimate memory, bits 63:0 in u_hmem0
    mem_1r1w_64x64 u_hmem0 (
        .clk(core_clk),
        .ren(hmem_ren),
        .raddr(hmem_raddr),
        .rdata(hmem_rdata[63:0]),
        .wen(hmem_wen),
        .waddr(hmem_waddr),
        .wdata(hmem_wdata[63:0])
    );

    mem_1r1w_64x64 u_hmem1 (
        .clk(core_clk),
        .ren(hmem_ren),
        .raddr(hmem_raddr),
        .rdata(hmem_rdata[127:64]),
        .wen(hmem_wen),
        .waddr(hmem_waddr),
        .wdata(hmem_wdata[127:64])
    );

    // Sample buffer
    sample_buffer u_sample_buffer (
        .clk(core_clk),
        .rst(core_rst),
        .sb_wen(sb_wen),
        .sb_wdata(sb_wdata),
        .sb_wptr(sb_wptr),
        .sb_ren(sb_ren),
        .sb_raddr(sb_raddr),
        .sb_rdata(sb_rdata),
        .sbuf_wen(sbuf_wen),
        .sbuf_waddr(sbuf_waddr),
        .sbuf_wdata(sbuf_wdata),
        .sbuf_ren(sbuf_ren),
        .sbuf_raddr(sbuf_raddr),
        .sbuf_rdata0(sbuf_rdata0),
        .sbuf_rdata1(sbuf_rdata1),
        .sbuf_rdata2(sbuf_rdata2),
        .sbuf_rdata3(sbuf_rdata3)
    );

    mem_1r1w_128x64 u_sbuf0 (
        .clk(core_clk),
        .ren(sbuf_ren[0]),
        .raddr(sbuf_raddr),
        .rdata(sbuf_rdata0),
        .wen(sbuf_wen[0]),
        .waddr(sbuf_waddr),
        .wdata(sbuf_wdata)
    );

    mem_1r1w_128x64 u_sbuf1 (
        .clk(core_clk),
        .ren(sbuf_ren[1]),
        .raddr(sbuf_raddr),
        .rdata(sbuf_rdata1),
        .wen(sbuf_wen[1]),
        .waddr(sbuf_waddr),
        .wdata(sbuf_wdata)
    );

    mem_1r1w_128x64 u_sbuf2 (
        .clk(core_clk),
        .ren(sbuf_ren[2]),
        .raddr(sbuf_raddr),
        .rdata(sbuf_rdata2),
        .wen(sbuf_wen[2]),
        .waddr(sbuf_waddr),
        .wdata(sbuf_wdata)
    );

    mem_1r1w_128x64 u_sbuf3 (
        .clk(core_clk),
        .ren(sbuf_ren[3]),
        .raddr(sbuf_raddr),
        .rdata(sbuf_rdata3),
        .wen(sbuf_wen[3]),
        .waddr(sbuf_waddr),
        .wdata(sbuf_wdata)
    );

    // Anchor path
    gram_unit u_gram (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .est_valid(est_valid),
        .est_data(est_data),
        .est_first(est_first),
        .est_last(est_last),
        .est_tag(est_tag),
        .gram_valid(gram_valid),
        .gram_tag(gram_tag),
        .gram_exp(gram_exp),
        .gram_diag(gram_diag),
        .gram_offd(gram_offd)
    );

    gj_array u_gj (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .start(gj_start),
        .a_tag(gram_tag),
        .a_exp(gram_exp),
        .a_diag(gram_diag),
        .a_offd(gram_offd),
        .busy(gj_busy),
        .done(gj_done),
        .v_tag(v_tag),
        .v_exp(v_exp),
        .v_mant(v_mant),
        .sinr(v_sinr)
    );

    filter_product u_fp (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .load(gj_done),
        .v_tag(v_tag),
        .v_exp(v_exp),
        .v_mant(v_mant),
        .sinr(v_sinr),
        .hmem_ren(hmem_ren),
        .hmem_raddr(hmem_raddr),
        .hmem_rdata(hmem_rdata),
        .fbank_wen(fbank_wen),
        .fbank_parity(fbank_parity),
        .fbank_waddr(fbank_waddr),
        .fbank_wdata(fbank_wdata),
        .busy(fp_busy),
        .done(fp_done),
        .done_copy(fp_done_copy),
        .done_tag(fp_done_tag)
    );

    anchor_ctrl #(
        .LANES(LANES)
    ) u_anchor (
        .clk(core_clk),
        .rst(core_rst),
        .est_first(est_first),
        .est_last(est_last),
        .est_user(est_user),
        .rx_ok(rx_ok),
        .sb_wptr(sb_wptr),
        .anchor_next(anchor_next),
        .gram_valid(gram_valid),
        .gj_start(gj_start),
        .gj_busy(gj_busy),
        .fp_load(gj_done),
        .fp_busy(fp_busy),
        .fp_done(fp_done),
        .fp_done_copy(fp_done_copy),
        .done_tag(fp_done_tag),
        .cycle_count(cycle_count),
        .rb_valid(rb_valid),
        .rb_t0(rb_t0),
        .rb_sbuf_base(rb_sbuf_base),
        .rb_tag0(rb_tag0),
        .rb_tag1(rb_tag1),
        .rb_hold(rb_hold),
        .rb_last(rb_last),
        .late_rb(late_rb),
        .anchor_done(anchor_done),
        .anchor_lat(anchor_lat)
    );

    // Filter banks, even anchors in e and odd in o, bits 63:0 in *0
    assign fbank_e_wen = fbank_wen && !fbank_parity;
    assign fbank_o_wen = fbank_wen && fbank_parity;

    mem_1r1w_64x64 u_fbank_e0 (
        .clk(core_clk),
        .ren(fbank_e_ren),
        .raddr(fbank_e_raddr),
        .rdata(fbank_e_rdata[63:0]),
        .wen(fbank_e_wen),
        .waddr(fbank_waddr),
        .wdata(fbank_wdata[63:0])
    );

    mem_1r1w_64x64 u_fbank_e1 (
        .clk(core_clk),
        .ren(fbank_e_ren),
        .raddr(fbank_e_raddr),
        .rdata(fbank_e_rdata[127:64]),
        .wen(fbank_e_wen),
        .waddr(fbank_waddr),
        .wdata(fbank_wdata[127:64])
    );

    mem_1r1w_64x64 u_fbank_o0 (
        .clk(core_clk),
        .ren(fbank_o_ren),
        .raddr(fbank_o_raddr),
        .rdata(fbank_o_rdata[63:0]),
        .wen(fbank_o_wen),
        .waddr(fbank_waddr),
        .wdata(fbank_wdata[63:0])
    );

    mem_1r1w_64x64 u_fbank_o1 (
        .clk(core_clk),
        .ren(fbank_o_ren),
        .raddr(fbank_o_raddr),
        .rdata(fbank_o_rdata[127:64]),
        .wen(fbank_o_wen),
        .waddr(fbank_waddr),
        .wdata(fbank_wdata[127:64])
    );

    // Interpolation, lanes and output
    interpolator #(
        .LANES(LANES)
    ) u_interp (
        .clk(core_clk),
        .rst(core_rst),
        .interp_valid(interp_valid),
        .interp_antenna(interp_antenna),
        .interp_offset(interp_offset),
        .interp_group(interp_group),
        .interp_tag0(interp_tag0),
        .interp_tag1(interp_tag1),
        .interp_hold(interp_hold),
        .fbank_e_ren(fbank_e_ren),
        .fbank_e_raddr(fbank_e_raddr),
        .fbank_e_rdata(fbank_e_rdata),
        .fbank_o_ren(fbank_o_ren),
        .fbank_o_raddr(fbank_o_raddr),
        .fbank_o_rdata(fbank_o_rdata),
        .coef_valid(coef_valid),
        .coef_first(coef_first),
        .coef_last(coef_last),
        .coef_exp(coef_exp),
        .coef_data(coef_data),
        .sinr_data(sinr_data)
    );

    out_sched #(
        .LANES(LANES)
    ) u_out (
        .clk(core_clk),
        .rst(core_rst),
        .scan_en(scan_en),
        .cycle_count(cycle_count),
        .rb_valid(rb_valid),
        .rb_t0(rb_t0),
        .rb_sbuf_base(rb_sbuf_base),
        .rb_tag0(rb_tag0),
        .rb_tag1(rb_tag1),
        .rb_hold(rb_hold),
        .rb_last(rb_last),
        .sb_ren(sb_ren),
        .sb_raddr(sb_raddr),
        .sb_rdata(sb_rdata),
        .interp_valid(interp_valid),
        .interp_antenna(interp_antenna),
        .interp_offset(interp_offset),
        .interp_group(interp_group),
        .interp_tag0(interp_tag0),
        .interp_tag1(interp_tag1),
        .interp_hold(interp_hold),
        .coef_valid(coef_valid),
        .coef_first(coef_first),
        .coef_last(coef_last),
        .coef_exp(coef_exp),
        .coef_data(coef_data),
        .sinr_data(sinr_data),
        .m_axis_eq_tvalid(m_axis_eq_tvalid),
        .m_axis_eq_tdata(m_axis_eq_tdata),
        .m_axis_eq_tlast(m_axis_eq_tlast),
        .sc_done(sc_done)
    );

    // Registers and ring
    csr #(
        .LANES(LANES)
    ) u_csr (
        .clk(core_clk),
        .core_rst(core_rst),
        .req_toggle_ring(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle(ack_toggle),
        .resp_status(resp_status),
        .resp_rdata(resp_rdata),
        .est_frame_err(est_frame_err),
        .rx_frame_err(rx_frame_err),
        .late_rb(late_rb),
        .sc_done(sc_done),
        .anchor_done(anchor_done),
        .anchor_lat_valid(anchor_done),
        .anchor_lat(anchor_lat),
        .ctrl_enable(ctrl_enable)
    );

    ring_node u_ring (
        .ring_clk(ring_clk),
        .ring_rst(ring_rst),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ack_toggle_core(ack_toggle),
        .resp_status(resp_status),
        .resp_rdata(resp_rdata)
    );

    assign scan_out = 9'd0;

endmodule
