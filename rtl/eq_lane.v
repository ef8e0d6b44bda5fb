// Equalizer lane, one complex multiply-accumulate a cycle.
// Each cycle the lane multiplies one antenna sample by that antenna's
// coefficient, with the sample's Booth digits selecting partial products of the
// coefficient, and adds the product into an exact accumulator. After the last
// antenna the sum is scaled by 2**(ec + 8), rounded half to even and saturated
// to a 16-bit symbol. The lane's clock is gated off when it has no work.
module eq_lane (
    input         clk,
    input         rst,
    input         scan_en,
    input         sample_valid,
    input  [47:0] sample_pair,
    input         sample_high,
    input         coef_valid,
    input         coef_first,
    input         coef_last,
    input  [7:0]  coef_exp,
    input  [47:0] coef,
    output reg        lane_s3_valid,
    output reg [31:0] lane_s3_symbol
);

    // Radix-4 Booth digit {neg, two, one} of three multiplier bits
    function automatic [2:0] booth_digit(input [2:0] bits);
        begin
            booth_digit[0] = bits[1] ^ bits[0];
            booth_digit[1] = (bits == 3'b100) | (bits == 3'b011);
            booth_digit[2] = bits[2] & ~(bits[1] & bits[0]);
        end
    endfunction

    function automatic [17:0] booth_encode(input [11:0] value);
        reg [12:0] padded;
        integer k;
        begin
            padded = {value, 1'b0};
            for (k = 0; k < 6; k = k + 1) begin
                booth_encode[3*k +: 3] = booth_digit(padded[2*k +: 3]);
            end
        end
    endfunction

    // Digits of the negated value
    function automatic [17:0] booth_negate(input [17:0] digits);
        integer k;
        begin
            for (k = 0; k < 6; k = k + 1) begin
                booth_negate[3*k] = digits[3*k];
                booth_negate[3*k+1] = digits[3*k+1];
                booth_negate[3*k+2] = (digits[3*k] | digits[3*k+1]) & ~digits[3*k+2];
            end
        end
    endfunction

    // Digit times multiplicand, one's complement when negative
    function automatic [12:0] partial(input [11:0] multiplicand, input [2:0] digit);
        reg [12:0] magnitude;
        begin
            magnitude = digit[0] ? {multiplicand[11], multiplicand} : (digit[1] ? {multiplicand, 1'b0} : 13'd0);
            partial = magnitude ^ {13{digit[2]}};
        end
    endfunction

    // Six partial-product rows of one real product. The sign of each row is
    // inverted and made up for in the constant row, and the +1 of a negative
    // row rides in the low end of the next row.
    function automatic [167:0] product_rows(input [11:0] multiplicand, input [17:0] digits);
        reg [12:0] part;
        reg [27:0] row;
        integer k;
        begin
            for (k = 0; k < 6; k = k + 1) begin
                part = partial(multiplicand, digits[3*k +: 3]);
                row = {15'd0, ~part[12], part[11:0]} << (2 * k);
                if (k > 0) begin
                    row[2*k-2] = digits[3*k-1];
                end
                product_rows[28*k +: 28] = row;
            end
        end
    endfunction

    // Carry-save adder, {carry, sum}
    function automatic [55:0] compress(input [27:0] x, input [27:0] y, input [27:0] z);
        begin
            compress[27:0] = x ^ y ^ z;
            compress[55:28] = ((x & y) | (x & z) | (y & z)) << 1;
        end
    endfunction

    // Sign compensation of the twelve rows, -(2**13 + 2**15 + ... + 2**23)
    localparam [27:0] ROW_BIAS = 28'd0 - 28'hAAA000;

    // Clock gate. Pipeline registers carry keep so that the flat netlist
    // names them after themselves. The stage 3 registers are the outputs, because
    // synthesis names a register that only drives a port after that port.
    wire gclk;
    wire busy;
    (* keep *) reg lane_s1_valid;
    (* keep *) reg lane_s2_valid;

    assign busy = sample_valid | coef_valid | lane_s1_valid | lane_s2_valid | lane_s3_valid;

    clk_gate u_gate (
        .clk(clk),
        .enable(busy),
        .scan_en(scan_en),
        .rst(rst),
        .gclk(gclk)
    );

    // Both samples of the beat are registered here, next to the multipliers, with
    // the two I parts below the two Q parts. Stage 1 picks the lane's sample and
    // Booth-encodes it once for both trees. The pick has a copy for each six bits.
    reg [47:0] pair_held;
    reg [3:0]  high_copy;

    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_high_copy
            (* keep *)
            always @(posedge gclk) begin
                high_copy[copy] <= sample_high;
            end
        end
    endgenerate

    always @(posedge gclk) begin
        pair_held <= {sample_pair[47:36], sample_pair[23:12], sample_pair[35:24], sample_pair[11:0]};
    end

    wire [11:0] sample_re;
    wire [11:0] sample_im;

    assign sample_re[5:0] = high_copy[0] ? pair_held[17:12] : pair_held[5:0];
    assign sample_re[11:6] = high_copy[1] ? pair_held[23:18] : pair_held[11:6];
    assign sample_im[5:0] = high_copy[2] ? pair_held[41:36] : pair_held[29:24];
    assign sample_im[11:6] = high_copy[3] ? pair_held[47:42] : pair_held[35:30];

    // Multiplier rows: re = cr*yr - ci*yi, im = cr*yi + ci*yr. The coefficient
    // comes twice, one copy for each tree. The digits are kept as nets between
    // the encoders and the rows.
    (* keep *) wire [17:0] digits_re = booth_encode(sample_re);
    (* keep *) wire [17:0] digits_im = booth_encode(sample_im);
    wire [17:0] digits_minus_im = booth_negate(digits_im);
    wire [167:0] re_rows_a = product_rows(coef[11:0], digits_re);
    wire [167:0] re_rows_b = product_rows(coef[23:12], digits_minus_im);
    wire [167:0] im_rows_a = product_rows(coef[35:24], digits_im);
    wire [167:0] im_rows_b = product_rows(coef[47:36], digits_re);

    // The two last +1 bits share the constant row through a half adder
    wire [27:0] re_bias_row = ROW_BIAS | ({26'd0, digits_re[17] & digits_minus_im[17], digits_re[17] ^ digits_minus_im[17]} << 10);
    wire [27:0] im_bias_row = ROW_BIAS | ({26'd0, digits_im[17] & digits_re[17], digits_im[17] ^ digits_re[17]} << 10);

    wire [363:0] re_rows = {re_bias_row, re_rows_b, re_rows_a};
    wire [363:0] im_rows = {im_bias_row, im_rows_b, im_rows_a};

    // Stage 1: pick, Booth digits, then thirteen rows to two in five carry-save levels
    wire [55:0] tree_sum;
    wire [55:0] tree_carry;
    (* keep *) reg [55:0] lane_s1_sum;
    (* keep *) reg [55:0] lane_s1_carry;
    (* keep *) reg [13:0] lane_s1_first;
    (* keep *) reg        lane_s1_last;
    (* keep *) reg [5:0]  lane_s1_scale;
    (* keep *) reg [11:0] lane_s1_coarse;
    (* keep *) reg [15:0] lane_s1_fine;

    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : gen_part
            wire [363:0] rows = (part == 0) ? re_rows : im_rows;
            wire [55:0] level1_a = compress(rows[0 +: 28], rows[28 +: 28], rows[56 +: 28]);
            wire [55:0] level1_b = compress(rows[84 +: 28], rows[112 +: 28], rows[140 +: 28]);
            wire [55:0] level1_c = compress(rows[168 +: 28], rows[196 +: 28], rows[224 +: 28]);
            wire [55:0] level1_d = compress(rows[252 +: 28], rows[280 +: 28], rows[308 +: 28]);
            wire [55:0] level2_a = compress(level1_a[27:0], level1_a[55:28], level1_b[27:0]);
            wire [55:0] level2_b = compress(level1_b[55:28], level1_c[27:0], level1_c[55:28]);
            wire [55:0] level2_c = compress(level1_d[27:0], level1_d[55:28], rows[336 +: 28]);
            wire [55:0] level3_a = compress(level2_a[27:0], level2_a[55:28], level2_b[27:0]);
            wire [55:0] level3_b = compress(level2_b[55:28], level2_c[27:0], level2_c[55:28]);
            wire [55:0] level4 = compress(level3_a[27:0], level3_a[55:28], level3_b[27:0]);
            wire [55:0] level5 = compress(level4[27:0], level4[55:28], level3_b[55:28]);

            assign tree_sum[28*part +: 28] = level5[27:0];
            assign tree_carry[28*part +: 28] = level5[55:28];
        end
    endgenerate

    always @(posedge gclk) begin
        lane_s1_sum <= tree_sum;
        lane_s1_carry <= tree_carry;
    end

    // Output scale 2**(15 - shift) with shift = 7 - ec clamped to 0..43. For
    // the shifters the shift is kept as two one-hot selects, multiples of 8
    // and the remainder, with one copy for each part, so that no select bit
    // steers more than a shifter's width.
    wire signed [8:0] scale_wide = 9'sd7 - $signed({coef_exp[7], coef_exp});
    wire [5:0]        scale_next = (scale_wide < 0) ? 6'd0 : ((scale_wide > 43) ? 6'd43 : scale_wide[5:0]);
    wire [5:0]        coarse_next = 6'd1 << scale_next[5:3];
    wire [7:0]        fine_next = 8'd1 << scale_next[2:0];

    always @(posedge gclk) begin
        if (rst) begin
            lane_s1_valid <= 1'b0;
        end else begin
            lane_s1_valid <= coef_valid;
        end
        lane_s1_last <= coef_last;
        if (coef_valid & coef_last) begin
            lane_s1_scale <= scale_next;
        end
    end

    // The accumulator restart reaches every accumulator bit and the overflow
    // check behind it, so it has one copy for every four bits
    wire [55:0] restart;

    generate
        for (copy = 0; copy < 14; copy = copy + 1) begin : gen_first_copy
            (* keep *)
            always @(posedge gclk) begin
                lane_s1_first[copy] <= coef_first;
            end

            assign restart[4*copy +: 4] = {4{lane_s1_first[copy]}};
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_scale_copy
            (* keep *)
            always @(posedge gclk) begin
                if (coef_valid & coef_last) begin
                    lane_s1_coarse[6*copy +: 6] <= coarse_next;
                    lane_s1_fine[8*copy +: 8] <= fine_next;
                end
            end
        end
    endgenerate

    // Stage 2: exact accumulation over the antennas, and the overflow check of
    // each new sum. The check of the last sum uses its own scale, because the
    // scale is taken with the last coefficient.
    (* keep *) reg [55:0] lane_s2_acc;
    (* keep *) reg [1:0]  lane_s2_overflow;

    wire [27:0] acc_next_low = (~restart[27:0] & lane_s2_acc[27:0]) + lane_s1_sum[27:0] + lane_s1_carry[27:0];
    wire [27:0] acc_next_high = (~restart[55:28] & lane_s2_acc[55:28]) + lane_s1_sum[55:28] + lane_s1_carry[55:28];

    always @(posedge gclk) begin
        if (rst) begin
            lane_s2_valid <= 1'b0;
        end else begin
            lane_s2_valid <= lane_s1_valid & lane_s1_last;
        end
    end

    (* keep *)
    always @(posedge gclk) begin
        lane_s2_acc <= {acc_next_high, acc_next_low};
    end

    wire [26:0] too_high = 27'h7ffffff << lane_s1_scale;
    wire [27:0] magnitude_low = acc_next_low ^ {28{acc_next_low[27]}};
    wire [27:0] magnitude_high = acc_next_high ^ {28{acc_next_high[27]}};

    always @(posedge gclk) begin
        lane_s2_overflow <= {|(magnitude_high[26:0] & too_high), |(magnitude_low[26:0] & too_high)};
    end

    // Stage 3: scale, round half to even, saturate. The window holds acc * 2**15
    // with one guard bit below it. Each shift collects the bits that fall out
    // below the guard into the sticky bit.
    wire [31:0] scaled;

    generate
        for (part = 0; part < 2; part = part + 1) begin : gen_scale
            wire [27:0] acc = lane_s2_acc[28*part +: 28];
            wire [63:0] extended = {{20{acc[27]}}, acc, 16'd0};
            wire [5:0]  coarse = lane_s1_coarse[6*part +: 6];
            wire [7:0]  fine = lane_s1_fine[8*part +: 8];
            wire        overflow = lane_s2_overflow[part];
            reg  [23:0] window;
            reg  [16:0] result;
            reg         sticky;
            reg         round_up;
            reg  [15:0] symbol_next;
            integer step;

            always @(*) begin
                window = 24'd0;
                sticky = 1'b0;
                for (step = 0; step < 6; step = step + 1) begin
                    window = window | ({24{coarse[step]}} & extended[8*step +: 24]);
                    sticky = sticky | (coarse[step] & (|(extended & ((64'd1 << (8 * step)) - 64'd1))));
                end
                result = 17'd0;
                for (step = 0; step < 8; step = step + 1) begin
                    result = result | ({17{fine[step]}} & window[step +: 17]);
                    sticky = sticky | (fine[step] & (|(window & ((24'd1 << step) - 24'd1))));
                end
                round_up = result[0] & (sticky | result[1]);
                if (overflow) begin
                    symbol_next = acc[27] ? 16'h8000 : 16'h7fff;
                end else if (round_up & (result[16:1] != 16'h7fff)) begin
                    symbol_next = result[16:1] + 16'd1;
                end else begin
                    symbol_next = result[16:1];
                end
            end

            assign scaled[16*part +: 16] = symbol_next;
        end
    endgenerate

    always @(posedge gclk) begin
        lane_s3_symbol <= scaled;
        if (rst) begin
            lane_s3_valid <= 1'b0;
        end else begin
            lane_s3_valid <= lane_s2_valid;
        end
    end

endmodule
