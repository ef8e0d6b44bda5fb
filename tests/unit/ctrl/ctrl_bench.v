// Input stage, sample buffer and anchor control with the reset synchronizer and sample macros
module ctrl_bench #(
    parameter LANES = 4
) (
    input          clk,
    input          rst_n,
    input          ctrl_enable,

    input          s_axis_est_tvalid,
    input  [47:0]  s_axis_est_tdata,
    input          s_axis_est_tlast,
    input          s_axis_est_tuser,
    input          s_axis_rx_tvalid,
    input  [47:0]  s_axis_rx_tdata,
    input          s_axis_rx_tlast,

    output         est_valid,
    output [47:0]  est_data,
    output         est_first,
    output         est_last,
    output [2:0]   est_tag,
    output         hmem_wen,
    output [5:0]   hmem_waddr,
    output [127:0] hmem_wdata,
    output         est_frame_err,
    output         rx_frame_err,

    input          sb_ren,
    input  [8:0]   sb_raddr,
    output [47:0]  sb_rdata,
    output [3:0]   sbuf_wen,

    input          gram_valid,
    output         gj_start,
    input          gj_busy,
    input          fp_load,
    input          fp_busy,
    input          fp_done,
    input  [2:0]   done_tag,

    output [15:0]  cycle_count,
    output         rb_valid,
    output [15:0]  rb_t0,
    output [8:0]   rb_sbuf_base,
    output [2:0]   rb_tag0,
    output [2:0]   rb_tag1,
    output         rb_hold,
    output         rb_last,
    output         late_rb,
    output         anchor_done,
    output [15:0]  anchor_lat
);

    wire        core_rst;
    wire [2:0]  anchor_next;
    wire        est_user;
    wire        sb_wen;
    wire [47:0] sb_wdata;
    wire [8:0]  sb_wptr;
    wire        rx_ok;
    wire [6:0]  sbuf_waddr;
    wire [63:0] sbuf_wdata;
    wire [3:0]  sbuf_ren;
    wire [6:0]  sbuf_raddr;
    wire [63:0] sbuf_rdata [0:3];

    reset_sync u_core_reset (
        .clk(clk),
        .rst_n_in(rst_n),
        .rst(core_rst)
    );

    axis_in #(
        .LANES(LANES)
    ) u_axis_in (
        .clk(clk),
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

    sample_buffer u_sample_buffer (
        .clk(clk),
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
        .sbuf_rdata0(sbuf_rdata[0]),
        .sbuf_rdata1(sbuf_rdata[1]),
        .sbuf_rdata2(sbuf_rdata[2]),
        .sbuf_rdata3(sbuf_rdata[3])
    );

    genvar macro;

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : gen_sbuf
            mem_1r1w_128x64 u_sbuf (
                .clk(clk),
                .ren(sbuf_ren[macro]),
                .raddr(sbuf_raddr),
                .rdata(sbuf_rdata[macro]),
                .wen(sbuf_wen[macro]),
                .waddr(sbuf_waddr),
                .wdata(sbuf_wdata)
            );
        end
    endgenerate

    anchor_ctrl #(
        .LANES(LANES)
    ) u_anchor (
        .clk(clk),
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
        .fp_load(fp_load),
        .fp_busy(fp_busy),
        .fp_done(fp_done),
        .fp_done_copy({4{fp_done}}),
        .done_tag({4{done_tag[1:0]}}),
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

endmodule
