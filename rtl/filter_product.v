// Filter product. Forms W = V H^H for one anchor on four complex multipliers, one entry
// W[l][a] a cycle, antenna by antenna. V, its row exponents and the SINRs are copied just
// after load, so that the Gauss-Jordan array is free at once. The first pass finds each
// row's largest magnitude and from those the anchor's exponent. The second pass recomputes
// every entry, rounds it to 12 bits and writes one filter-bank word per antenna.
module filter_product (
    input          clk,
    input          rst,
    input          scan_en,
    input          load,
    input  [2:0]   v_tag,
    input  [31:0]  v_exp,
    input  [575:0] v_mant,
    input  [63:0]  sinr,
    output         hmem_ren,
    output [5:0]   hmem_raddr,
    // Bits 127:96 of a channel-estimate word are zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] hmem_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output         fbank_wen,
    output         fbank_parity,
    output [5:0]   fbank_waddr,
    output [127:0] fbank_wdata,
    output         done,
    output [3:0]   done_copy,
    output [7:0]   done_tag,
    output         busy
);

    // Bubble cycles between the passes, enough for the exponent of the last first-pass
    // entry to reach the rounding stage
    localparam [2:0] PASS_GAP = 3'd4;

    // Clock gate
    wire gclk;
    reg  busy_flag;

    clk_gate u_clk_gate (
        .clk(clk),
        .enable(load | busy_flag),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(gclk)
    );

    // Radix-4 Booth digits of a 12-bit multiplier, {negative, double, single} each
    function automatic [17:0] booth_digits(input [11:0] multiplier);
        reg [12:0] bits;
        integer j;
        begin
            bits = {multiplier, 1'b0};
            for (j = 0; j < 6; j = j + 1) begin
                booth_digits[3*j+2] = bits[2*j+2];
                booth_digits[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
                booth_digits[3*j] = bits[2*j+1] ^ bits[2*j];
            end
        end
    endfunction

    // One Booth digit {negative, double, single} times an 18-bit multiplicand, 19 bits
    // with the negative digits inverted. The sign bit is written on its own, so that
    // each multiplicand bit steers two gates a row.
    function automatic [18:0] booth_select(input [17:0] multiplicand, input [2:0] digit);
        begin
            booth_select[18] = multiplicand[17] & (digit[0] | digit[1]);
            booth_select[17:0] = ({18{digit[0]}} & multiplicand) | ({18{digit[1]}} & {multiplicand[16:0], 1'b0});
            booth_select = booth_select ^ {19{digit[2]}};
        end
    endfunction

    // Sign corrections of two products, -2 * 2**18 * (4**6 - 1) / 3 modulo 2**33, with
    // both last digits' +1 added in
    function automatic [32:0] correction_row(input first, input second);
        begin
            correction_row = 33'h1_D558_0000 | {21'd0, first & second, first ^ second, 10'd0};
        end
    endfunction

    // Copies of V, its row exponents and the SINRs
    // The copy is taken two cycles after load, so that the capture select can come
    // from a tree of registered copies of load, each steering at most 16 bits. The
    // array holds its outputs until its next done, and the first product needs V
    // two cycles after the copy. The rows of V rotate by one after every product,
    // so row 0 always holds the layer in the multipliers. Row 0 is held twice, in
    // v_rows for the real tree and in v_row_im for the imaginary one, because each
    // bit steers many partial-product bits of both.
    localparam CAPTURE_COPIES = 60;

    reg [5:0]                load_seen;
    reg [CAPTURE_COPIES-1:0] capture;
    reg [19:0]               capture_side;
    reg [575:0]              v_rows;
    reg [143:0]              v_row_im;
    reg [31:0]               row_exp;
    reg [63:0]               sinr_copy;
    reg [2:0]                tag;
    reg [7:0]                tag_out;
    reg [3:0]                done_copy_flag;
    reg                      parity_out;

    wire rotate;
    wire rows_clk;
    wire word_full;
    wire [575:0] rotated_rows = {v_rows[143:0], v_rows[575:144]};

    genvar c;
    generate
        for (c = 0; c < 6; c = c + 1) begin : gen_load_seen
            (* keep *)
            always @(posedge gclk) begin
                load_seen[c] <= load & ~rst;
            end
        end

        for (c = 0; c < CAPTURE_COPIES; c = c + 1) begin : gen_capture
            (* keep *)
            always @(posedge gclk) begin
                capture[c] <= load_seen[c / 10] & ~rst;
            end

            if (c < 48) begin : gen_rows
                (* keep *)
                always @(posedge rows_clk) begin
                    if (capture[c]) begin
                        v_rows[12*c +: 12] <= v_mant[12*c +: 12];
                    end else begin
                        v_rows[12*c +: 12] <= rotated_rows[12*c +: 12];
                    end
                end
            end else begin : gen_row_im
                (* keep *)
                always @(posedge rows_clk) begin
                    if (capture[c]) begin
                        v_row_im[12*(c-48) +: 12] <= v_mant[12*(c-48) +: 12];
                    end else begin
                        v_row_im[12*(c-48) +: 12] <= rotated_rows[12*(c-48) +: 12];
                    end
                end
            end
        end

        // Row exponents (0 to 3), SINR bytes (4 to 11) and the row peaks (12 to 19)
        for (c = 0; c < 20; c = c + 1) begin : gen_capture_side
            (* keep *)
            always @(posedge gclk) begin
                capture_side[c] <= load_seen[c % 6] & ~rst;
            end
        end
    endgenerate

    // V is clocked only when it is copied or rotated
    clk_gate u_rows_gate (
        .clk(clk),
        .enable(capture[0] | rotate),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(rows_clk)
    );

    // The SINRs shift down one word for every bank word written
    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_row_exp
            always @(posedge gclk) begin
                if (capture_side[c]) begin
                    row_exp[8*c +: 8] <= v_exp[8*c +: 8];
                end
            end
        end

        for (c = 0; c < 8; c = c + 1) begin : gen_sinr_byte
            wire [7:0] sinr_next;

            if (c < 6) begin : gen_next
                assign sinr_next = sinr_copy[8*c+16 +: 8];
            end else begin : gen_last
                assign sinr_next = 8'd0;
            end

            always @(posedge gclk) begin
                if (capture_side[4+c]) begin
                    sinr_copy[8*c +: 8] <= sinr[8*c +: 8];
                end else if (word_full) begin
                    sinr_copy[8*c +: 8] <= sinr_next;
                end
            end
        end
    endgenerate

    (* keep *)
    always @(posedge gclk) begin
        if (load) begin
            tag <= v_tag;
        end
    end

    // The tag again for the done_tag port and the parity for the bank selects, which
    // fan out in the anchor control and the top level. The anchor control takes
    // four copies of the tag's low bits, one for each nibble of its latency. They
    // follow the tag register a cycle later, long before done, so that the load
    // strobe does not fan out to them.
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_tag_copy
            (* keep *)
            always @(posedge gclk) begin
                tag_out[2*copy +: 2] <= tag[1:0];
            end
        end
    endgenerate

    (* keep *)
    always @(posedge gclk) begin
        if (load) begin
            parity_out <= v_tag[0];
        end
    end

    // Sequencer
    reg       issue_active;
    reg       issue_pass;
    reg [5:0] issue_item;
    reg [2:0] issue_wait;

    wire issue_valid = issue_active & (issue_wait == 3'd0);

    always @(posedge gclk) begin
        if (rst) begin
            issue_active <= 1'b0;
        end else if (load) begin
            issue_active <= 1'b1;
            issue_pass <= 1'b0;
            issue_item <= 6'd0;
            issue_wait <= 3'd0;
        end else if (issue_active) begin
            if (issue_wait != 3'd0) begin
                issue_wait <= issue_wait - 3'd1;
            end else begin
                issue_item <= issue_item + 6'd1;
                if (issue_item == 6'd63) begin
                    issue_pass <= 1'b1;
                    issue_wait <= PASS_GAP;
                    issue_active <= ~issue_pass;
                end
            end
        end
    end

    // Channel-estimate reads, one word per antenna
    reg       read_enable;
    reg [5:0] read_address;
    reg       read_return;

    always @(posedge gclk) begin
        if (rst | load) begin
            read_enable <= 1'b0;
            read_return <= 1'b0;
        end else begin
            read_enable <= issue_valid & (issue_item[1:0] == 2'd0);
            read_return <= read_enable;
        end
        read_address <= {tag[1:0], issue_item[5:2]};
    end

    // Booth digits of the eight H parts of the antenna, I and Q of layers 0 to 3, on a
    // clock that runs only when a word returns. Each digit steers two products, so it
    // is registered once for the real tree and once for the imaginary one. The
    // imaginary tree takes -Hi, whose digits are those of Hi with the sign inverted.
    localparam [143:0] NEGATE_HI = {4{18'b100100100100100100, 18'd0}};

    reg  [143:0] re_digits;
    reg  [143:0] im_digits;
    wire [143:0] new_digits;
    wire         digits_clk;

    generate
        for (c = 0; c < 8; c = c + 1) begin : gen_digits
            assign new_digits[18*c +: 18] = booth_digits(hmem_rdata[12*c +: 12]);
        end
    endgenerate

    clk_gate u_digits_gate (
        .clk(clk),
        .enable(read_return),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(digits_clk)
    );

    (* keep *)
    always @(posedge digits_clk) begin
        re_digits <= new_digits;
    end

    (* keep *)
    always @(posedge digits_clk) begin
        im_digits <= new_digits ^ NEGATE_HI;
    end

    // Item pipeline: valid, pass and layer of the entry in each later cycle.
    // Index 2 is the multiplier stage, 3 the final adder, 4 rounding.
    reg [4:0] pipe_valid;
    reg [4:0] pipe_pass;
    reg [1:0] pipe_layer [0:4];

    always @(posedge gclk) begin
        if (rst | load) begin
            pipe_valid <= 5'd0;
        end else begin
            pipe_valid <= {pipe_valid[3:0], issue_valid};
        end
        pipe_pass <= {pipe_pass[3:0], issue_pass};
        pipe_layer[0] <= issue_item[1:0];
        for (int k = 1; k < 5; k = k + 1) begin
            pipe_layer[k] <= pipe_layer[k-1];
        end
    end

    assign rotate = pipe_valid[2];

    // Stage 1: V[l][k] times conj(H[a][k]) for k = 0..3, each part reduced to a
    // carry-save pair modulo 2**33: re = Vr*Hr + Vi*Hi and im = Vi*Hr + Vr*(-Hi)
    reg [65:0] fp_s1_re_rows [0:3];
    reg [65:0] fp_s1_im_rows [0:3];

    genvar g;
    genvar d;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_products
            wire [17:0] v_re = v_rows[36*g +: 18];
            wire [17:0] v_im = v_rows[36*g+18 +: 18];
            wire [17:0] v_re_im_tree = v_row_im[36*g +: 18];
            wire [17:0] v_im_im_tree = v_row_im[36*g+18 +: 18];

            // Booth rows of the four products. Row j holds the 19-bit digit product
            // with its sign bit inverted, so it owes -2**18 * 4**j, and the +1 of a
            // negative digit sits in the gap below the next row.
            wire [6*33-1:0] re_rows_a;
            wire [6*33-1:0] re_rows_b;
            wire [6*33-1:0] im_rows_a;
            wire [6*33-1:0] im_rows_b;

            for (d = 0; d < 6; d = d + 1) begin : gen_digit
                wire [18:0] selected_re_a = booth_select(v_re, re_digits[18*(2*g) + 3*d +: 3]);
                wire [18:0] selected_re_b = booth_select(v_im, re_digits[18*(2*g+1) + 3*d +: 3]);
                wire [18:0] selected_im_a = booth_select(v_im_im_tree, im_digits[18*(2*g) + 3*d +: 3]);
                wire [18:0] selected_im_b = booth_select(v_re_im_tree, im_digits[18*(2*g+1) + 3*d +: 3]);

                if (d == 0) begin : gen_first
                    assign re_rows_a[0 +: 33] = {14'd0, ~selected_re_a[18], selected_re_a[17:0]};
                    assign re_rows_b[0 +: 33] = {14'd0, ~selected_re_b[18], selected_re_b[17:0]};
                    assign im_rows_a[0 +: 33] = {14'd0, ~selected_im_a[18], selected_im_a[17:0]};
                    assign im_rows_b[0 +: 33] = {14'd0, ~selected_im_b[18], selected_im_b[17:0]};
                end else begin : gen_next
                    assign re_rows_a[33*d +: 33] = {12'd0, ~selected_re_a[18], selected_re_a[17:0], 1'b0, re_digits[18*(2*g) + 3*d-1]} << (2*d-2);
                    assign re_rows_b[33*d +: 33] = {12'd0, ~selected_re_b[18], selected_re_b[17:0], 1'b0, re_digits[18*(2*g+1) + 3*d-1]} << (2*d-2);
                    assign im_rows_a[33*d +: 33] = {12'd0, ~selected_im_a[18], selected_im_a[17:0], 1'b0, im_digits[18*(2*g) + 3*d-1]} << (2*d-2);
                    assign im_rows_b[33*d +: 33] = {12'd0, ~selected_im_b[18], selected_im_b[17:0], 1'b0, im_digits[18*(2*g+1) + 3*d-1]} << (2*d-2);
                end
            end

            // Sign corrections of both products, with the two last digits' +1 added in
            wire [32:0] re_correction = correction_row(re_digits[18*(2*g) + 17], re_digits[18*(2*g+1) + 17]);
            wire [32:0] im_correction = correction_row(im_digits[18*(2*g) + 17], im_digits[18*(2*g+1) + 17]);
            wire [65:0] re_pair;
            wire [65:0] im_pair;

            gj_csa_tree #(
                .ROWS(13),
                .WIDTH(33),
                .ROWS_OUT(2)
            ) u_re_tree (
                .rows({re_correction, re_rows_b, re_rows_a}),
                .reduced(re_pair)
            );

            gj_csa_tree #(
                .ROWS(13),
                .WIDTH(33),
                .ROWS_OUT(2)
            ) u_im_tree (
                .rows({im_correction, im_rows_b, im_rows_a}),
                .reduced(im_pair)
            );

            always @(posedge gclk) begin
                fp_s1_re_rows[g] <= re_pair;
                fp_s1_im_rows[g] <= im_pair;
            end
        end
    endgenerate

    // Stage 2: W from the eight rows of each part, and the row's rounding shift
    wire [65:0] re_pair2;
    wire [65:0] im_pair2;

    gj_csa_tree #(
        .ROWS(8),
        .WIDTH(33),
        .ROWS_OUT(2)
    ) u_re_sum (
        .rows({fp_s1_re_rows[3], fp_s1_re_rows[2], fp_s1_re_rows[1], fp_s1_re_rows[0]}),
        .reduced(re_pair2)
    );

    gj_csa_tree #(
        .ROWS(8),
        .WIDTH(33),
        .ROWS_OUT(2)
    ) u_im_sum (
        .rows({fp_s1_im_rows[3], fp_s1_im_rows[2], fp_s1_im_rows[1], fp_s1_im_rows[0]}),
        .reduced(im_pair2)
    );

    // W is added in full here only for its sign, which the rounding shifts in. The low
    // 30 bits are registered with the carry into bit 30, and the top three bits are
    // left in carry-save form for the rounding stage to finish.
    // Bits 31:30 of the sums are not used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] re_sum2;
    wire [32:0] im_sum2;
    /* verilator lint_on UNUSEDSIGNAL */

    gj_add #(
        .WIDTH(33)
    ) u_re_add (
        .a(re_pair2[0 +: 33]),
        .b(re_pair2[33 +: 33]),
        .carry_in(1'b0),
        .sum(re_sum2)
    );

    gj_add #(
        .WIDTH(33)
    ) u_im_add (
        .a(im_pair2[0 +: 33]),
        .b(im_pair2[33 +: 33]),
        .carry_in(1'b0),
        .sum(im_sum2)
    );

    // The shift is registered eight times for each part's rounding, and the sign four
    // times for the bits it shifts in
    reg [29:0] fp_s2_re_low;
    reg [29:0] fp_s2_im_low;
    reg        fp_s2_re_carry;
    reg        fp_s2_im_carry;
    reg [5:0]  fp_s2_re_top;
    reg [5:0]  fp_s2_im_top;
    reg [95:0] fp_s2_shift;
    reg [7:0]  fp_s2_fill;
    reg [5:0]  scale_shift [0:3];

    (* keep *)
    always @(posedge gclk) begin
        fp_s2_re_low <= re_sum2[29:0];
        fp_s2_im_low <= im_sum2[29:0];
        fp_s2_re_carry <= re_sum2[30] ^ re_pair2[30] ^ re_pair2[63];
        fp_s2_im_carry <= im_sum2[30] ^ im_pair2[30] ^ im_pair2[63];
        fp_s2_re_top <= {re_pair2[63 +: 3], re_pair2[30 +: 3]};
        fp_s2_im_top <= {im_pair2[63 +: 3], im_pair2[30 +: 3]};
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : gen_fill_copy
            (* keep *)
            always @(posedge gclk) begin
                fp_s2_fill[c] <= re_sum2[32];
                fp_s2_fill[4+c] <= im_sum2[32];
            end
        end
    endgenerate

    generate
        for (c = 0; c < 16; c = c + 1) begin : gen_shift_copy
            (* keep *)
            always @(posedge gclk) begin
                fp_s2_shift[6*c +: 6] <= scale_shift[pipe_layer[3]];
            end
        end
    endgenerate

    // Stage 3: the top three bits of W
    wire [2:0] re_top3;
    wire [2:0] im_top3;

    gj_add #(
        .WIDTH(3)
    ) u_re_top (
        .a(fp_s2_re_top[2:0]),
        .b(fp_s2_re_top[5:3]),
        .carry_in(fp_s2_re_carry),
        .sum(re_top3)
    );

    gj_add #(
        .WIDTH(3)
    ) u_im_top (
        .a(fp_s2_im_top[2:0]),
        .b(fp_s2_im_top[5:3]),
        .carry_in(fp_s2_im_carry),
        .sum(im_top3)
    );

    wire [32:0] re_value3 = {re_top3, fp_s2_re_low};
    wire [32:0] im_value3 = {im_top3, fp_s2_im_low};
    wire        re_sign3 = re_top3[2];
    wire        im_sign3 = im_top3[2];

    // First pass: largest magnitude of each row
    // The OR of every value with its sign bits cleared has the bit length of the largest.
    reg [31:0] row_peak [0:3];

    wire [31:0] magnitude_re = re_value3[31:0] ^ {32{re_sign3}};
    wire [31:0] magnitude_im = im_value3[31:0] ^ {32{im_sign3}};

    always @(posedge gclk) begin
        for (int l = 0; l < 4; l = l + 1) begin
            if (capture_side[12+2*l]) begin
                row_peak[l][15:0] <= 16'd0;
            end else if (pipe_valid[4] & ~pipe_pass[4] & (pipe_layer[4] == l[1:0])) begin
                row_peak[l][15:0] <= row_peak[l][15:0] | magnitude_re[15:0] | magnitude_im[15:0];
            end
            if (capture_side[13+2*l]) begin
                row_peak[l][31:16] <= 16'd0;
            end else if (pipe_valid[4] & ~pipe_pass[4] & (pipe_layer[4] == l[1:0])) begin
                row_peak[l][31:16] <= row_peak[l][31:16] | magnitude_re[31:16] | magnitude_im[31:16];
            end
        end
    end

    // Anchor exponent and row shifts
    // These follow the peaks continuously and settle three cycles after the last
    // first-pass entry, inside the bubble between the passes. Row l is rounded by
    // ew - v_exp[l] + 4, held here plus 10 in 0..42. A shift outside -10..32 only
    // occurs on a row that is all zero or rounds to zero.
    reg signed [9:0] scale_term [0:3];
    reg [7:0]        scale_exp;
    reg [7:0]        scale_exp_copy;
    reg [7:0]        scale_next;
    reg [5:0]        bit_length [0:3];
    reg signed [9:0] larger_low;
    reg signed [9:0] larger_high;
    reg signed [9:0] largest_term;
    reg signed [9:0] row_shift [0:3];
    reg        [3:0] scale_sign;
    reg signed [9:0] term [0:3];
    reg signed [9:0] term_next [0:3];

    always @(*) begin
        for (int l = 0; l < 4; l = l + 1) begin
            bit_length[l] = 6'd0;
            for (int k = 0; k < 32; k = k + 1) begin
                if (row_peak[l][k]) begin
                    bit_length[l] = 6'(k + 1);
                end
            end
        end
        for (int l = 0; l < 4; l = l + 1) begin
            term[l] = {scale_sign[l], scale_term[l][8:0]};
            term_next[l] = 10'($signed(row_exp[8*l +: 8])) + 10'($signed({1'b0, bit_length[l]})) - 10'sd15;
        end
        larger_low = term[1] > term[0] ? scale_term[1] : scale_term[0];
        larger_high = term[3] > term[2] ? scale_term[3] : scale_term[2];
        largest_term = larger_high > larger_low ? larger_high : larger_low;
        if (largest_term > 10'sd127) begin
            scale_next = 8'd127;
        end else if (largest_term < -10'sd128) begin
            scale_next = 8'h80;
        end else begin
            scale_next = largest_term[7:0];
        end
        row_shift[0] = 10'($signed(scale_exp)) - 10'($signed(row_exp[0 +: 8])) + 10'sd14;
        row_shift[1] = 10'($signed(scale_exp)) - 10'($signed(row_exp[8 +: 8])) + 10'sd14;
        row_shift[2] = 10'($signed(scale_exp_copy)) - 10'($signed(row_exp[16 +: 8])) + 10'sd14;
        row_shift[3] = 10'($signed(scale_exp_copy)) - 10'($signed(row_exp[24 +: 8])) + 10'sd14;
    end

    // The compares take the terms' signs from a copy, because they loaded bit 9 of
    // a term beyond the fanout limit
    always @(posedge gclk) begin
        for (int l = 0; l < 4; l = l + 1) begin
            scale_term[l] <= term_next[l];
            scale_sign[l] <= term_next[l][9];
            if (row_shift[l] < 10'sd0) begin
                scale_shift[l] <= 6'd0;
            end else if (row_shift[l] > 10'sd42) begin
                scale_shift[l] <= 6'd42;
            end else begin
                scale_shift[l] <= row_shift[l][5:0];
            end
        end
    end

    // The exponent once for the bank word and rows 0 and 1, and once for rows 2 and 3
    (* keep *)
    always @(posedge gclk) begin
        scale_exp <= scale_next;
    end

    (* keep *)
    always @(posedge gclk) begin
        scale_exp_copy <= scale_next;
    end

    // Rounding of one entry: divide by 2**(shift - 10), half to even, saturate to 12 bits.
    // The shift comes as eight copies, each steering 5 or 6 bits of every level. The sign
    // bits shifted in come from four copies of the sign: bits 43:33 take one copy for
    // levels 0 to 3 and one for levels 4 and 5, bits 32:22 and bits 21:0 one each.
    // Each level gathers the bits it shifts out into the sticky bit.
    function automatic [11:0] round_entry(input [32:0] value, input [47:0] shift, input [3:0] fill);
        reg [43:0] scaled;
        reg [43:0] shifted;
        reg [43:0] select;
        reg [42:0] quotient;
        reg        guard;
        reg        sticky;
        reg        round_up;
        reg        in_range;
        begin
            scaled = {value, 11'd0};
            sticky = 1'b0;
            for (int level = 0; level < 6; level = level + 1) begin
                shifted = (scaled >> (1 << level)) | ~({44{1'b1}} >> (1 << level)) &
                          {{11{level < 4 ? fill[0] : fill[1]}}, {11{fill[2]}}, {22{fill[3]}}};
                sticky = sticky | (shift[level] & (|(scaled & ((44'd1 << (1 << level)) - 44'd1))));
                select = 44'd0;
                for (int part = 0; part < 8; part = part + 1) begin
                    select = select | ({44{shift[6*part+level]}} & ((44'd1 << (44 * (part + 1) / 8)) - (44'd1 << (44 * part / 8))));
                end
                scaled = (shifted & select) | (scaled & ~select);
            end
            quotient = scaled[43:1];
            guard = scaled[0];
            round_up = guard & (sticky | quotient[0]);
            in_range = (quotient[42:11] == 32'd0) | (quotient[42:11] == 32'hffffffff);
            if (!in_range) begin
                round_entry = quotient[42] ? 12'h800 : 12'h7ff;
            end else if (round_up & (quotient[11:0] != 12'h7ff)) begin
                round_entry = quotient[11:0] + 12'd1;
            end else begin
                round_entry = quotient[11:0];
            end
        end
    endfunction

    // Bank word
    // Layer l of the entry fills bits 24l+23:24l; the layer-3 entry completes the word.
    reg [127:0] fp_s3_word;
    reg [3:0]   write_antenna;
    reg         write_enable;
    reg [5:0]   write_address;
    reg         done_flag;

    wire round_valid = pipe_valid[4] & pipe_pass[4];
    assign word_full = round_valid & (pipe_layer[4] == 2'd3);

    always @(posedge gclk) begin
        for (int l = 0; l < 4; l = l + 1) begin
            if (round_valid && pipe_layer[4] == l[1:0]) begin
                fp_s3_word[24*l +: 24] <= {round_entry(im_value3, fp_s2_shift[95:48], fp_s2_fill[7:4]),
                                          round_entry(re_value3, fp_s2_shift[47:0], fp_s2_fill[3:0])};
            end
        end
        if (word_full) begin
            fp_s3_word[127:96] <= {8'd0, scale_exp, sinr_copy[15:0]};
            write_address <= {tag[2:1], write_antenna};
        end
    end

    always @(posedge gclk) begin
        if (rst | load) begin
            write_antenna <= 4'd0;
            write_enable <= 1'b0;
            done_flag <= 1'b0;
        end else begin
            if (word_full) begin
                write_antenna <= write_antenna + 4'd1;
            end
            write_enable <= word_full;
            done_flag <= word_full & (write_antenna == 4'd15);
        end
    end

    // Copies of the done flag for the anchor latency's nibbles
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_done_copy
            (* keep *)
            always @(posedge gclk) begin
                if (rst | load) begin
                    done_copy_flag[copy] <= 1'b0;
                end else begin
                    done_copy_flag[copy] <= word_full & (write_antenna == 4'd15);
                end
            end
        end
    endgenerate

    always @(posedge gclk) begin
        if (rst) begin
            busy_flag <= 1'b0;
        end else begin
            busy_flag <= load | (busy_flag & ~done_flag);
        end
    end

    assign hmem_ren = read_enable;
    assign hmem_raddr = read_address;
    assign fbank_wen = write_enable;
    assign fbank_parity = parity_out;
    assign fbank_waddr = write_address;
    assign fbank_wdata = fp_s3_word;
    assign done = done_flag;
    assign done_copy = done_copy_flag;
    assign done_tag = tag_out;
    assign busy = busy_flag;

endmodule
