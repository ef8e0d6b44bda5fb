// Gauss-Jordan array: in-place inversion of the normalized Gram matrix.
// The sixteen entries sit in registers, and a row of four lanes processes one
// matrix row a cycle: first to normalize the entries, then for each pivot the
// pivot row and the three other rows. The next pivot's row is eliminated
// first, so that its reciprocal can start while the other two rows are still
// in the lanes. Everything runs on a fixed schedule, so done comes a fixed
// number of cycles after start. At the end the diagonal gives the SINRs
// through the same reciprocal, and the lanes align each row to one exponent.
module gj_array (
    input          clk,
    input          rst,
    input          scan_en,
    input          start,
    input  [2:0]   a_tag,
    input  [5:0]   a_exp,
    input  [71:0]  a_diag,
    input  [215:0] a_offd,
    output         busy,
    output         done,
    output [2:0]   v_tag,
    output [31:0]  v_exp,
    output [575:0] v_mant,
    output [63:0]  sinr
);

    localparam [7:0] EXP_ZERO = 8'h80;
    localparam [7:0] EXP_INPUT = 8'hf0;

    // Schedule, in phases of an iteration. Iteration 0 normalizes the input,
    // iteration k+1 runs pivot k, and iteration 4 goes on with the SINRs and
    // the hand-off. A pass decoded in phase p reads y in phase p and x in
    // phase p+1, and its product is in the matrix from phase p+6, its
    // difference from p+9. The SINR of layer 3 goes first, because its
    // diagonal entry is final before the last pivot's eliminations end.
    localparam LAT_MUL = 4;
    localparam LAT_SUB = 3;
    localparam LAT_RECIP = 3;
    localparam PH_ELIM = LAT_MUL + 1;
    localparam PH_NORM = PH_ELIM + LAT_MUL + LAT_SUB + 1;
    localparam PERIOD = PH_NORM + LAT_RECIP + 3;
    localparam PH_SINR = PH_NORM - 1;
    localparam PH_HANDOFF = PH_NORM + 1;
    localparam PH_OUT = PH_HANDOFF + LAT_MUL + 4;
    localparam LAST = 4;

    localparam [1:0] PASS_INIT = 2'd0;
    localparam [1:0] PASS_PIVOT = 2'd1;
    localparam [1:0] PASS_ELIM = 2'd2;
    localparam [1:0] PASS_HANDOFF = 2'd3;

    // Clock gate
    reg  busy_reg;
    wire gclk;

    clk_gate u_clk_gate (
        .clk(clk),
        .enable(start | busy_reg),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(gclk)
    );

    // Control
    reg        done_reg;
    reg [4:0]  phase;
    reg [2:0]  iteration;
    reg [2:0]  tag;
    reg [5:0]  gram_exp;
    reg [17:0] gram_exp_copy;
    wire       accept;

    assign accept = start & (~busy_reg | done_reg);

    always @(posedge gclk) begin
        if (rst) begin
            busy_reg <= 1'b0;
            phase <= 5'd0;
            iteration <= 3'd0;
        end else if (accept) begin
            busy_reg <= 1'b1;
            phase <= 5'd0;
            iteration <= 3'd0;
        end else if (done_reg) begin
            busy_reg <= 1'b0;
        end else if (busy_reg) begin
            if (phase == PERIOD - 1 && iteration != LAST) begin
                phase <= 5'd0;
                iteration <= iteration + 3'd1;
            end else begin
                phase <= phase + 5'd1;
            end
        end
    end

    (* keep *)
    always @(posedge gclk) begin
        if (accept) begin
            tag <= a_tag;
            gram_exp <= a_exp;
        end
    end

    // The exponent again for the pivot floor and for the hand-off exponents of
    // rows 0 and 1 and of rows 2 and 3
    genvar copy;
    generate
        for (copy = 0; copy < 3; copy = copy + 1) begin : gen_exp_copy
            (* keep *)
            always @(posedge gclk) begin
                if (accept) begin
                    gram_exp_copy[6*copy +: 6] <= a_exp;
                end
            end
        end
    endgenerate

    // Decode of the next cycle's work
    reg       pass_next;
    reg [1:0] pass_kind_next;
    reg [1:0] pass_row_next;
    reg       norm_next;
    reg       norm_sinr_next;
    reg [1:0] norm_index_next;
    reg       finish_next;
    wire [1:0] pivot_next;

    // The pivot of the iteration, iteration - 1, is kept in registers of its own.
    // Copy 8 serves the decode, and copies 0 to 7 each select an eighth of the bits
    // of the operand y.
    reg [17:0] pivot_copy;

    generate
        for (copy = 0; copy < 9; copy = copy + 1) begin : gen_pivot_copy
            (* keep *)
            always @(posedge gclk) begin
                if (rst | accept) begin
                    pivot_copy[2*copy +: 2] <= 2'd3;
                end else if (busy_reg & ~done_reg & (phase == PERIOD - 1) & (iteration != LAST)) begin
                    pivot_copy[2*copy +: 2] <= iteration[1:0];
                end
            end
        end
    endgenerate

    assign pivot_next = pivot_copy[17:16];

    always @(*) begin
        pass_next = 1'b0;
        pass_kind_next = PASS_INIT;
        pass_row_next = 2'd0;
        norm_next = 1'b0;
        norm_sinr_next = 1'b0;
        norm_index_next = iteration[1:0];
        finish_next = 1'b0;

        if (busy_reg & ~done_reg) begin
            if (iteration == 3'd0) begin
                if (phase < 5'd4) begin
                    pass_next = 1'b1;
                    pass_row_next = phase[1:0];
                end
            end else begin
                if (phase == 5'd0) begin
                    pass_next = 1'b1;
                    pass_kind_next = PASS_PIVOT;
                    pass_row_next = pivot_next;
                end
                if (phase >= PH_ELIM && phase < PH_ELIM + 3) begin
                    pass_next = 1'b1;
                    pass_kind_next = PASS_ELIM;
                    pass_row_next = pivot_next + phase[1:0] - PH_ELIM[1:0] + 2'd1;
                end
            end

            if (iteration != LAST) begin
                norm_next = phase == PH_NORM;
            end else begin
                if (phase >= PH_SINR && phase < PH_SINR + 4) begin
                    norm_next = 1'b1;
                    norm_sinr_next = 1'b1;
                    norm_index_next = phase[1:0] - PH_SINR[1:0] + 2'd3;
                end
                if (phase >= PH_HANDOFF && phase < PH_HANDOFF + 4) begin
                    pass_next = 1'b1;
                    pass_kind_next = PASS_HANDOFF;
                    pass_row_next = phase[1:0] - PH_HANDOFF[1:0];
                end
                finish_next = phase == PH_OUT;
            end
        end
    end

    reg       issue_pass;
    reg [1:0] issue_kind;
    reg [1:0] issue_row;
    reg [55:0] issue_x_row;
    reg [1:0] issue_pivot;
    reg       issue_norm;
    reg       issue_sinr;
    reg [9:0] issue_index;
    reg [3:0] issue_handoff;
    reg       finish;

    always @(posedge gclk) begin
        if (rst | accept) begin
            issue_pass <= 1'b0;
            issue_norm <= 1'b0;
            finish <= 1'b0;
        end else begin
            issue_pass <= pass_next;
            issue_norm <= norm_next;
            finish <= finish_next;
        end
        issue_kind <= pass_kind_next;
        issue_row <= pass_row_next;
        issue_pivot <= pivot_next;
        issue_sinr <= norm_sinr_next;
    end

    // Row selects of the x operands and of the diagonal entry, one copy for each
    // seventh of a lane's operand, each third of the diagonal's mantissa and each
    // half of its exponent, and the hand-off flag once for each lane
    generate
        for (copy = 0; copy < 28; copy = copy + 1) begin : gen_x_row_copy
            (* keep *)
            always @(posedge gclk) begin
                issue_x_row[2*copy +: 2] <= (pass_kind_next == PASS_PIVOT || pass_kind_next == PASS_ELIM) ? pivot_next : pass_row_next;
            end
        end

        for (copy = 0; copy < 5; copy = copy + 1) begin : gen_index_copy
            (* keep *)
            always @(posedge gclk) begin
                issue_index[2*copy +: 2] <= norm_index_next;
            end
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_handoff_copy
            (* keep *)
            always @(posedge gclk) begin
                issue_handoff[copy] <= pass_kind_next == PASS_HANDOFF;
            end
        end
    endgenerate

    // Matrix entries {x, im, re}, entry (l, k) at index 4l + k
    wire [16*44-1:0] matrix;
    wire [15:0]      top_sign;
    wire [4*44-1:0]  products;
    wire [4*44-1:0]  results;
    wire [4*44-1:0]  pivot_value;
    reg [LAT_RECIP-1:0]   side_valid;
    reg [LAT_RECIP-1:0]   side_sinr;
    reg [2*LAT_RECIP-1:0] side_index;

    // Pass tokens along the lanes
    reg       gj_s1_write;
    reg       gj_s1_elim;
    reg       gj_s1_skip;
    reg [1:0] gj_s1_row;
    reg [1:0] gj_s1_pivot;
    reg       gj_s2_write;
    reg       gj_s2_elim;
    reg       gj_s2_skip;
    reg [1:0] gj_s2_row;
    reg [1:0] gj_s2_row_copy;
    reg [1:0] gj_s2_pivot;
    reg       gj_s3_elim;
    reg [1:0] gj_s3_row;
    reg [55:0] gj_s3_row_copy;
    reg [1:0] gj_s3_pivot;
    reg       gj_s4_elim;
    reg [1:0] gj_s4_row;
    reg       gj_s5_elim;
    reg [1:0] gj_s5_row;

    always @(posedge gclk) begin
        if (rst) begin
            gj_s1_write <= 1'b0;
            gj_s1_elim <= 1'b0;
            gj_s2_write <= 1'b0;
            gj_s2_elim <= 1'b0;
            gj_s3_elim <= 1'b0;
            gj_s4_elim <= 1'b0;
            gj_s5_elim <= 1'b0;
        end else begin
            gj_s1_write <= issue_pass & (issue_kind != PASS_ELIM);
            gj_s1_elim <= issue_pass & (issue_kind == PASS_ELIM);
            gj_s2_write <= gj_s1_write;
            gj_s2_elim <= gj_s1_elim;
            gj_s3_elim <= gj_s2_elim;
            gj_s4_elim <= gj_s3_elim;
            gj_s5_elim <= gj_s4_elim;
        end
        gj_s1_skip <= issue_kind == PASS_PIVOT;
        gj_s1_row <= issue_row;
        gj_s1_pivot <= issue_pivot;
        gj_s2_skip <= gj_s1_skip;
        gj_s2_pivot <= gj_s1_pivot;
        gj_s3_pivot <= gj_s2_pivot;
        gj_s4_row <= gj_s3_row;
        gj_s5_row <= gj_s4_row;
    end

    // Entry write enables, decoded a stage ahead and registered once for each
    // quarter of an entry: products from stage 4, differences from stage 7 and
    // reciprocals from the reciprocal's last stage. A product skips the pivot's
    // column of a pivot row.
    reg [15:0] write_row;
    reg [3:0]  skip_column;
    reg [15:0] elim_row;
    reg [63:0] write_entry;
    reg [63:0] elim_entry;
    reg [15:0] pivot_entry;

    generate
        for (copy = 0; copy < 16; copy = copy + 1) begin : gen_row_enable
            localparam [1:0] ROW_ID = 2'(copy / 4);

            (* keep *)
            always @(posedge gclk) begin
                write_row[copy] <= ~rst & gj_s2_write & (gj_s2_row == ROW_ID);
                elim_row[copy] <= ~rst & gj_s5_elim & (gj_s5_row == ROW_ID);
            end
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_skip_column
            localparam [1:0] COL_ID = copy;

            (* keep *)
            always @(posedge gclk) begin
                skip_column[copy] <= gj_s2_skip & (gj_s2_pivot == COL_ID);
            end
        end
    endgenerate

    (* keep *)
    always @(posedge gclk) begin
        gj_s3_row <= gj_s2_row;
    end

    // Row selects of the a operands, one copy for each seventh of a lane's operand.
    // Lanes 2 and 3 load theirs from a second copy of the stage 2 row, because all
    // 28 copies on gj_s2_row would give it 33 loads.
    (* keep *)
    always @(posedge gclk) begin
        gj_s2_row <= gj_s1_row;
    end

    (* keep *)
    always @(posedge gclk) begin
        gj_s2_row_copy <= gj_s1_row;
    end

    generate
        for (copy = 0; copy < 28; copy = copy + 1) begin : gen_a_row_copy
            (* keep *)
            always @(posedge gclk) begin
                gj_s3_row_copy[2*copy +: 2] <= copy < 14 ? gj_s2_row : gj_s2_row_copy;
            end
        end
    endgenerate

    // Raw input: A with exponent -16, the lower triangle conjugated
    function [17:0] negate_sat;
        input [17:0] value;
        begin
            negate_sat = value == 18'h20000 ? 18'h1ffff : 18'd0 - value;
        end
    endfunction

    // The entries are loaded in the cycle after accept, from a registered copy of
    // accept for every 11 bits. The Gram unit holds its outputs until its next
    // gram_valid, and the first pass reads the entries one cycle later still.
    reg [63:0] load_entry;

    genvar entry;
    genvar part;
    generate
        for (copy = 0; copy < 64; copy = copy + 1) begin : gen_load_copy
            (* keep *)
            always @(posedge gclk) begin
                load_entry[copy] <= accept & ~rst;
            end
        end

        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
            localparam [3:0] INDEX = entry;
            localparam [1:0] ROW_ID = INDEX[3:2];
            localparam [1:0] COL_ID = INDEX[1:0];
            localparam ROW = ROW_ID;
            localparam COL = COL_ID;
            localparam UPPER = ROW < COL ? ROW : COL;
            localparam LOWER = ROW < COL ? COL : ROW;
            localparam PAIR = UPPER * 3 - UPPER * (UPPER - 1) / 2 + LOWER - UPPER - 1;

            wire [43:0] raw;
            reg  [43:0] value;

            if (ROW == COL) begin : gen_diag
                assign raw = {EXP_INPUT, 18'd0, a_diag[18*ROW +: 18]};
            end else if (ROW < COL) begin : gen_upper
                assign raw = {EXP_INPUT, a_offd[36*PAIR +: 36]};
            end else begin : gen_lower
                assign raw = {EXP_INPUT, negate_sat(a_offd[36*PAIR+18 +: 18]), a_offd[36*PAIR +: 18]};
            end

            for (part = 0; part < 4; part = part + 1) begin : gen_part
                (* keep *)
                always @(posedge gclk) begin
                    write_entry[4*entry + part] <= ~rst & write_row[4*ROW + part] & ~skip_column[COL];
                    elim_entry[4*entry + part] <= ~rst & elim_row[4*ROW + part];
                end

                if (ROW == COL) begin : gen_pivot_enable
                    (* keep *)
                    always @(posedge gclk) begin
                        pivot_entry[4*ROW + part] <= ~rst & side_valid[LAT_RECIP-2] & ~side_sinr[LAT_RECIP-2] &
                                                     (side_index[2*LAT_RECIP-4 +: 2] == ROW_ID);
                    end
                end

                always @(posedge gclk) begin
                    if (load_entry[4*entry + part]) begin
                        value[11*part +: 11] <= raw[11*part +: 11];
                    end else if (elim_entry[4*entry + part]) begin
                        value[11*part +: 11] <= results[44*COL + 11*part +: 11];
                    end else if (write_entry[4*entry + part]) begin
                        value[11*part +: 11] <= products[44*COL + 11*part +: 11];
                    end else if (ROW == COL && pivot_entry[4*ROW + part]) begin
                        value[11*part +: 11] <= pivot_value[44*ROW + 11*part +: 11];
                    end
                end
            end

            // The row exponent compares take the exponent's sign from a copy, because
            // with the operand selects they loaded bit 43 beyond the fanout limit
            reg sign_copy;

            always @(posedge gclk) begin
                if (load_entry[4*entry + 3]) begin
                    sign_copy <= raw[43];
                end else if (elim_entry[4*entry + 3]) begin
                    sign_copy <= results[44*COL + 43];
                end else if (write_entry[4*entry + 3]) begin
                    sign_copy <= products[44*COL + 43];
                end else if (ROW == COL && pivot_entry[4*ROW + 3]) begin
                    sign_copy <= pivot_value[44*ROW + 43];
                end
            end

            assign matrix[44*entry +: 44] = value;
            assign top_sign[entry] = sign_copy;
        end
    endgenerate

    // Operand y, read and Booth-encoded a cycle ahead: the pivot's
    // reciprocal, the elimination factor, or one. A hand-off pass takes
    // y = 2**-ev, ev being the largest exponent of the row, and sends ev.
    function [7:0] larger;
        input [7:0] first;
        input [7:0] second;
        begin
            larger = $signed(first) > $signed(second) ? first : second;
        end
    endfunction

    reg  [7:0]  row_top [0:3];
    integer     scan;

    always @(*) begin
        for (scan = 0; scan < 4; scan = scan + 1) begin
            row_top[scan] = larger(larger({top_sign[4*scan], matrix[44*(4*scan) + 36 +: 7]},
                                          {top_sign[4*scan+1], matrix[44*(4*scan+1) + 36 +: 7]}),
                                   larger({top_sign[4*scan+2], matrix[44*(4*scan+2) + 36 +: 7]},
                                          {top_sign[4*scan+3], matrix[44*(4*scan+3) + 36 +: 7]}));
        end
    end

    wire [43:0] y_entry;
    wire        y_one;
    wire [35:0] y_mant;
    wire [8:0]  y_exp;
    wire [26:0] y_re_digits;
    wire [26:0] y_im_digits;

    // The row is selected first, so that the pivot copies steer the last level only
    wire [4*44-1:0] y_row;

    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_y_row
            localparam [1:0] COLUMN = copy;

            assign y_row[44*copy +: 44] = matrix[44*{pass_row_next, COLUMN} +: 44];
        end
    endgenerate

    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : gen_y_part
            localparam LOW = 44 * copy / 8;
            localparam HIGH = 44 * (copy + 1) / 8;

            assign y_entry[HIGH-1:LOW] = y_row[44*pivot_copy[2*copy +: 2] + LOW +: HIGH - LOW];
        end
    endgenerate
    assign y_one = pass_kind_next == PASS_INIT || pass_kind_next == PASS_HANDOFF;
    assign y_mant = y_one ? 36'd1 : y_entry[35:0];
    assign y_exp = pass_kind_next == PASS_HANDOFF ? {row_top[pass_row_next][7], row_top[pass_row_next]} :
                   pass_kind_next == PASS_INIT ? 9'd0 : {y_entry[43], y_entry[43:36]};

    gj_booth u_booth_re (
        .value(y_mant[17:0]),
        .digits(y_re_digits)
    );

    gj_booth u_booth_im (
        .value(y_mant[35:18]),
        .digits(y_im_digits)
    );

    // Row exponents for the output, zero rows staying at -128
    reg [31:0] gj_s0_top;

    integer top_row;

    always @(posedge gclk) begin
        for (top_row = 0; top_row < 4; top_row = top_row + 1) begin
            if (pass_next && pass_kind_next == PASS_HANDOFF && pass_row_next == top_row[1:0]) begin
                gj_s0_top[8*top_row +: 8] <= row_top[top_row];
            end
        end
    end

    // Lanes
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire [43:0] a_op;

            // Column k of an elimination pass takes fneg of the product
            wire [43:0] a_entry;
            wire [43:0] x_entry;

            for (part = 0; part < 7; part = part + 1) begin : gen_operand_part
                localparam LOW = 44 * part / 7;
                localparam HIGH = 44 * (part + 1) / 7;

                assign a_entry[HIGH-1:LOW] = matrix[44*(4*gj_s3_row_copy[2*(7*lane+part) +: 2] + lane) + LOW +: HIGH - LOW];
                assign x_entry[HIGH-1:LOW] = matrix[44*(4*issue_x_row[2*(7*lane+part) +: 2] + lane) + LOW +: HIGH - LOW];
            end
            assign a_op = gj_s3_pivot == lane ? {EXP_ZERO, 36'd0} : a_entry;

            gj_lane u_lane (
                .clk(gclk),
                .y_re_digits(y_re_digits),
                .y_im_digits(y_im_digits),
                .y_exp(y_exp),
                .x_op(x_entry),
                .handoff(issue_handoff[lane]),
                .a_op(a_op),
                .product(products[44*lane +: 44]),
                .result(results[44*lane +: 44])
            );
        end
    endgenerate

    // Normalize the diagonal entry for the reciprocal and apply the pivot floor
    wire [17:0] diag_re;
    wire [7:0]  diag_exp;
    wire [16:0] smeared8;
    wire        positive8;
    wire        empty8;
    wire [4:0]  leading8;
    wire [8:0]  floor_exp;
    wire [9:0]  headroom8;

    assign diag_re = {matrix[44*{issue_index[5:4], issue_index[5:4]} + 12 +: 6],
                      matrix[44*{issue_index[3:2], issue_index[3:2]} + 6 +: 6],
                      matrix[44*{issue_index[1:0], issue_index[1:0]} +: 6]};
    assign diag_exp = {matrix[44*{issue_index[9:8], issue_index[9:8]} + 40 +: 4],
                       matrix[44*{issue_index[7:6], issue_index[7:6]} + 36 +: 4]};

    gj_smear #(
        .WIDTH(17)
    ) u_smear8 (
        .value(diag_re[16:0]),
        .smeared(smeared8)
    );

    gj_lzc #(
        .WIDTH(17),
        .COUNT_BITS(5)
    ) u_lzc8 (
        .smeared(smeared8),
        .count(leading8),
        .empty(empty8)
    );

    // qe floor: fe - 16 = max(-24 - e, -32); qe = x - z is below it when x - floor < z.
    // For a headroom h of 0 to 16 that is when the top h + 1 bits of the mantissa are
    // zero, which the smeared mantissa shows without waiting for the count.
    reg below_floor8;

    assign floor_exp = $signed(gram_exp_copy[5:0]) > 6'sd8 ? -9'sd32 : -9'sd24 - {{3{gram_exp_copy[5]}}, gram_exp_copy[5:0]};
    assign positive8 = ~diag_re[17] & ~empty8;
    assign headroom8 = {{2{diag_exp[7]}}, diag_exp} - {floor_exp[8], floor_exp};

    always @(*) begin
        below_floor8 = headroom8[9];
        for (int h = 0; h < 17; h = h + 1) begin
            below_floor8 = below_floor8 | ((headroom8 == 10'(h)) & ~smeared8[16-h]);
        end
    end

    // The side exponent without the count, which is added in the next stage:
    // 17 + x - e for a SINR and -33 - x for a pivot
    wire [9:0] side_base8;

    assign side_base8 = issue_sinr ? 10'sd17 + {{2{diag_exp[7]}}, diag_exp} - {{4{gram_exp[5]}}, gram_exp}
                                   : -10'sd33 - {{2{diag_exp[7]}}, diag_exp};

    // The normalized mantissa is selected by the top one directly, so that it does
    // not wait for the encoded count
    wire [16:0] top8 = smeared8 & ~(smeared8 >> 1);
    reg  [16:0] normalized8;

    always @(*) begin
        normalized8 = 17'd0;
        for (int p = 0; p < 17; p = p + 1) begin
            normalized8 = normalized8 | ({17{top8[p]}} & (diag_re[16:0] << (16 - p)));
        end
    end

    // A floored pivot enters the reciprocal as 2**16. q is registered twice, for
    // the two halves of the reciprocal's first product, and its seed index, q[15:8],
    // once more for each seed bit.
    wire floored8 = ~issue_sinr & (~positive8 | below_floor8);

    reg [16:0] gj_s8_q;
    reg [16:0] gj_s8_q_copy;
    reg [143:0] gj_s8_seed_index;
    reg [4:0]  gj_s8_leading;
    reg [9:0]  gj_s8_base;
    reg        gj_s8_floored;
    reg        gj_s8_valid;
    reg        gj_s8_sinr;
    reg        gj_s8_zero;
    reg [1:0]  gj_s8_index;

    (* keep *)
    always @(posedge gclk) begin
        if (rst) begin
            gj_s8_valid <= 1'b0;
        end else begin
            gj_s8_valid <= issue_norm;
        end
        gj_s8_q <= floored8 ? 17'h10000 : normalized8;
        gj_s8_leading <= leading8;
        gj_s8_base <= side_base8;
        gj_s8_floored <= floored8;
        gj_s8_sinr <= issue_sinr;
        gj_s8_zero <= ~positive8;
        gj_s8_index <= issue_index[1:0];
    end

    (* keep *)
    always @(posedge gclk) begin
        gj_s8_q_copy <= floored8 ? 17'h10000 : normalized8;
    end

    generate
        for (copy = 0; copy < 18; copy = copy + 1) begin : gen_seed_index
            (* keep *)
            always @(posedge gclk) begin
                gj_s8_seed_index[8*copy +: 8] <= floored8 ? 8'd0 : normalized8[15:8];
            end
        end
    endgenerate

    // Reciprocal, with the exponent and destination alongside. The output
    // wire takes the name of the register that drives it, so that synthesis
    // keeps that name on the register.
    wire [16:0] gj_recip_s3_r;

    gj_recip u_recip (
        .clk(gclk),
        .q(gj_s8_q),
        .q_copy(gj_s8_q_copy),
        .seed_index(gj_s8_seed_index),
        .r(gj_recip_s3_r)
    );

    // R takes exponent -33 - qe and underflows to zero below -127. The SINR
    // takes a shift of 17 + qe - e, saturates below shift 0 and is 0 above 8.
    // A SINR is never floored.
    reg [9:0] side_exp;

    always @(*) begin
        if (gj_s8_floored) begin
            side_exp = -10'sd33 - {floor_exp[8], floor_exp};
        end else if (gj_s8_sinr) begin
            side_exp = gj_s8_base - {5'd0, gj_s8_leading};
        end else begin
            side_exp = gj_s8_base + {5'd0, gj_s8_leading};
        end
    end

    reg [LAT_RECIP-2:0]   side_low;
    reg [LAT_RECIP-1:0]   side_high;
    reg [8*LAT_RECIP-9:0] side_exp_low;
    reg [4:0]             recip_low_copy;
    reg [7:0]             recip_exp_copy;
    reg [11:0]            recip_shift_copy;

    always @(posedge gclk) begin
        if (rst) begin
            side_valid <= {LAT_RECIP{1'b0}};
        end else begin
            side_valid <= {side_valid[LAT_RECIP-2:0], gj_s8_valid};
        end
        side_sinr <= {side_sinr[LAT_RECIP-2:0], gj_s8_sinr};
        side_low <= {side_low[LAT_RECIP-3:0], $signed(side_exp) < (gj_s8_sinr ? 10'sd0 : -10'sd127)};
        side_high <= {side_high[LAT_RECIP-2:0], gj_s8_zero | ($signed(side_exp) > 10'sd8)};
        side_index <= {side_index[2*LAT_RECIP-3:0], gj_s8_index};
        side_exp_low <= {side_exp_low[8*LAT_RECIP-17:0], side_exp[7:0]};
    end

    // The last stage of the underflow flag once for each diagonal entry and once
    // for the SINR, and of the exponent once for the pivots and once for each third
    // of the SINR shift
    generate
        for (copy = 0; copy < 5; copy = copy + 1) begin : gen_low_copy
            (* keep *)
            always @(posedge gclk) begin
                recip_low_copy[copy] <= side_low[LAT_RECIP-2];
            end
        end

        for (copy = 0; copy < 3; copy = copy + 1) begin : gen_shift_copy_last
            (* keep *)
            always @(posedge gclk) begin
                recip_shift_copy[4*copy +: 4] <= side_exp_low[8*LAT_RECIP-16 +: 4];
            end
        end
    endgenerate

    (* keep *)
    always @(posedge gclk) begin
        recip_exp_copy <= side_exp_low[8*LAT_RECIP-16 +: 8];
    end

    // The reciprocal is at least 2**16 for every q, so R needs no normalize
    wire       recip_valid;
    wire       recip_sinr;
    wire       recip_low;
    wire       recip_high;
    wire [1:0] recip_index;
    wire [7:0] recip_exp;

    assign recip_valid = side_valid[LAT_RECIP-1];
    assign recip_sinr = side_sinr[LAT_RECIP-1];
    assign recip_low = recip_low_copy[4];
    assign recip_high = side_high[LAT_RECIP-1];
    assign recip_index = side_index[2*LAT_RECIP-2 +: 2];
    assign recip_exp = recip_exp_copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_pivot_value
            assign pivot_value[44*copy +: 44] = recip_low_copy[copy] ? {EXP_ZERO, 36'd0} : {recip_exp, 18'd0, 1'b0, gj_recip_s3_r};
        end
    endgenerate

    // SINR = satu16(rnd(r, shift) - 256)
    wire [24:0] sinr_aligned;
    wire [16:0] sinr_quotient;
    wire        sinr_up;
    wire [17:0] sinr_excess;
    reg  [15:0] sinr_value;

    // Right shift by levels, bits 8:0, 16:9 and 24:17 of every level each steered
    // by their own copy of the shift
    function automatic [24:0] shift_right(input [24:0] value, input [11:0] shift);
        reg [24:0] shifted;
        begin
            shift_right = value;
            for (int level = 0; level < 4; level = level + 1) begin
                shifted = shift_right >> (1 << level);
                shift_right = {shift[8+level] ? shifted[24:17] : shift_right[24:17],
                               shift[4+level] ? shifted[16:9] : shift_right[16:9],
                               shift[level] ? shifted[8:0] : shift_right[8:0]};
            end
        end
    endfunction

    assign sinr_aligned = shift_right({gj_recip_s3_r, 8'd0}, recip_shift_copy);
    assign sinr_quotient = sinr_aligned[24:8];
    assign sinr_up = sinr_aligned[7] & ((sinr_aligned[6:0] != 7'd0) | sinr_quotient[0]);
    assign sinr_excess = {1'b0, sinr_quotient} + {17'd0, sinr_up} - 18'd256;

    always @(*) begin
        if (recip_high) begin
            sinr_value = 16'd0;
        end else if (recip_low || sinr_excess[17:16] != 2'd0) begin
            sinr_value = 16'hffff;
        end else begin
            sinr_value = sinr_excess[15:0];
        end
    end

    reg [63:0] gj_s9_sinr;

    integer layer;

    always @(posedge gclk) begin
        for (layer = 0; layer < 4; layer = layer + 1) begin
            if (recip_valid && recip_sinr && recip_index == layer[1:0]) begin
                gj_s9_sinr[16*layer +: 16] <= sinr_value;
            end
        end
    end

    // Outputs, loaded together and held until the next done
    function [7:0] hand_off_exp;
        input [7:0] top;
        input [5:0] gram;
        reg   [9:0] full;
        begin
            full = {{2{top[7]}}, top} - {{4{gram[5]}}, gram} - 10'd8;
            hand_off_exp = $signed(full) < -10'sd128 ? 8'h80 : full[7:0];
        end
    endfunction

    // The output registers have their own clock gate, opened by finish alone, so
    // that finish drives no hold multiplexers.
    reg [2:0]   v_tag_reg;
    reg [31:0]  v_exp_reg;
    reg [575:0] v_mant_reg;
    reg [63:0]  sinr_reg;
    wire        out_clk;

    clk_gate u_out_gate (
        .clk(clk),
        .enable(finish),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(out_clk)
    );

    always @(posedge gclk) begin
        if (rst) begin
            done_reg <= 1'b0;
        end else begin
            done_reg <= finish;
        end
    end

    always @(posedge out_clk) begin
        v_tag_reg <= tag;
        sinr_reg <= gj_s9_sinr;
        for (int out_index = 0; out_index < 4; out_index = out_index + 1) begin
            v_exp_reg[8*out_index +: 8] <= hand_off_exp(gj_s0_top[8*out_index +: 8], gram_exp_copy[6 + 6*(out_index / 2) +: 6]);
        end
        for (int out_index = 0; out_index < 16; out_index = out_index + 1) begin
            v_mant_reg[36*out_index +: 36] <= matrix[44*out_index +: 36];
        end
    end

    assign busy = busy_reg;
    assign done = done_reg;
    assign v_tag = v_tag_reg;
    assign v_exp = v_exp_reg;
    assign v_mant = v_mant_reg;
    assign sinr = sinr_reg;

endmodule
