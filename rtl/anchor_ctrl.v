// Anchor control. Anchors are numbered in arrival order, one for each well-formed
// estimate of a kept RB. We follow each kept RB from its first estimate beat until the
// next RB's estimate would have ended, which decides between interpolation and hold,
// and hand it to the output scheduler if both its streams were well-formed. The anchor
// latency runs from an estimate's last beat at the pin to its filter's last bank write.
module anchor_ctrl #(
    parameter LANES = 4
) (
    input             clk,
    input             rst,

    input             est_first,
    input             est_last,
    input             est_user,
    input             rx_ok,
    input      [8:0]  sb_wptr,
    output reg [2:0]  anchor_next,

    input             gram_valid,
    output            gj_start,
    input             gj_busy,
    input             fp_load,
    input             fp_busy,
    input             fp_done,
    // Four copies of the done flag and of the tag's low bits, one for each nibble of
    // the latency. Anchors four apart never overlap within the latency budget, so two
    // tag bits suffice.
    input      [3:0]  fp_done_copy,
    input      [7:0]  done_tag,

    output reg [15:0] cycle_count,
    output reg        rb_valid,
    output reg [15:0] rb_t0,
    output reg [8:0]  rb_sbuf_base,
    output reg [2:0]  rb_tag0,
    output reg [2:0]  rb_tag1,
    output reg        rb_hold,
    output reg        rb_last,

    output reg        late_rb,
    output reg        anchor_done,
    output reg [15:0] anchor_lat
);

    // Ages counted from the est_first cycle
    localparam integer RX_END_CYCLES = 95 * (8 / LANES);
    localparam integer DECIDE_CYCLES = (768 / LANES) + 31;
    localparam [8:0] EST_END_AGE = 9'd31;
    localparam [8:0] RX_END_AGE = RX_END_CYCLES[8:0];
    localparam [8:0] DECIDE_AGE = DECIDE_CYCLES[8:0];

    // Free-running cycle count
    always @(posedge clk) begin
        if (rst) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    // Anchor numbering
    always @(posedge clk) begin
        if (rst) begin
            anchor_next <= 3'd0;
        end else if (est_last) begin
            anchor_next <= anchor_next + 3'd1;
        end
    end

    // Two RBs in flight at most, because kept RBs start a full period apart
    reg         entry_next;
    reg  [1:0]  entry_live;
    reg  [17:0] entry_age;
    reg  [31:0] entry_t0;
    reg  [17:0] entry_base;
    reg  [5:0]  entry_tag;
    reg  [1:0]  entry_est_ok;
    reg  [1:0]  entry_user;
    reg  [1:0]  entry_rx_ok;
    wire [1:0]  entry_open;
    wire [1:0]  entry_decide;
    wire        decide;
    wire        decide_slot;
    wire        accept;
    wire        hold;

    always @(posedge clk) begin
        if (rst) begin
            entry_next <= 1'b0;
        end else if (est_first) begin
            entry_next <= !entry_next;
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : gen_entry
            assign entry_open[slot] = est_first && (entry_next == slot);
            assign entry_decide[slot] = entry_live[slot] && (entry_age[9*slot +: 9] == DECIDE_AGE);

            always @(posedge clk) begin
                if (rst) begin
                    entry_live[slot] <= 1'b0;
                end else if (entry_open[slot]) begin
                    entry_live[slot] <= 1'b1;
                end else if (entry_decide[slot]) begin
                    entry_live[slot] <= 1'b0;
                end
            end

            // The record's T0 is one cycle before est_first
            always @(posedge clk) begin
                if (entry_open[slot]) begin
                    entry_age[9*slot +: 9] <= 9'd1;
                    entry_t0[16*slot +: 16] <= cycle_count - 16'd1;
                    entry_base[9*slot +: 9] <= sb_wptr;
                    entry_tag[3*slot +: 3] <= anchor_next;
                    entry_est_ok[slot] <= 1'b0;
                    entry_user[slot] <= 1'b0;
                    entry_rx_ok[slot] <= 1'b0;
                end else if (entry_live[slot]) begin
                    entry_age[9*slot +: 9] <= entry_age[9*slot +: 9] + 9'd1;

                    if (est_last && (entry_age[9*slot +: 9] == EST_END_AGE)) begin
                        entry_est_ok[slot] <= 1'b1;
                        entry_user[slot] <= est_user;
                    end

                    if (rx_ok && (entry_age[9*slot +: 9] == RX_END_AGE)) begin
                        entry_rx_ok[slot] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // Decision: the next RB's estimate ends well-formed in this exact cycle or never
    assign decide = entry_decide[0] || entry_decide[1];
    assign decide_slot = entry_decide[1];
    assign accept = decide && entry_est_ok[decide_slot] && entry_rx_ok[decide_slot];
    assign hold = entry_user[decide_slot] || !est_last;

    always @(posedge clk) begin
        if (rst) begin
            rb_valid <= 1'b0;
            late_rb <= 1'b0;
        end else begin
            rb_valid <= accept;
            late_rb <= accept && !entry_user[decide_slot] && !est_last;
        end
    end

    // Holding RBs name their own anchor twice, which interpolates to the same filter
    always @(posedge clk) begin
        if (decide) begin
            rb_t0 <= entry_t0[16*decide_slot +: 16];
            rb_sbuf_base <= entry_base[9*decide_slot +: 9];
            rb_tag0 <= entry_tag[3*decide_slot +: 3];
            rb_tag1 <= entry_tag[3*decide_slot +: 3] + {2'd0, !hold};
            rb_hold <= hold;
            rb_last <= entry_user[decide_slot];
        end
    end

    // Anchor latency, stamped with the pin cycle of beat 31
    reg  [63:0] beat31_cycle;

    // Slots are written through a decoded enable. Yosys writes a variable-base
    // part-select on the left as a select with a negative base, which the
    // mutant and gate simulations then evaluate wrongly.
    integer stamp;

    always @(posedge clk) begin
        for (stamp = 0; stamp < 4; stamp = stamp + 1) begin
            if (est_last && anchor_next[1:0] == stamp[1:0]) begin
                beat31_cycle[16*stamp +: 16] <= cycle_count - 16'd2;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            anchor_done <= 1'b0;
        end else begin
            anchor_done <= fp_done;
        end
    end

    // Each nibble of the stamp select and of the latency's enable has its own copy of
    // the tag and the done flag, because each bit would otherwise steer all sixteen
    wire [15:0] stamp_cycle;
    wire [15:0] latency = cycle_count - stamp_cycle;

    genvar nibble;
    generate
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin : gen_lat_nibble
            assign stamp_cycle[4*nibble +: 4] = beat31_cycle[16*done_tag[2*nibble +: 2] + 4*nibble +: 4];

            always @(posedge clk) begin
                if (fp_done_copy[nibble]) begin
                    anchor_lat[4*nibble +: 4] <= latency[4*nibble +: 4];
                end
            end
        end
    endgenerate

    // Array start
    assign gj_start = gram_valid;

    // Each unit's busy covers its done cycle, in which it can take the next anchor
    always @(posedge clk) begin
        if (!rst && gj_start) begin
            assert (!gj_busy || fp_load);
        end
    end

    always @(posedge clk) begin
        if (!rst && fp_load) begin
            assert (!fp_busy || fp_done);
        end
    end

endmodule
