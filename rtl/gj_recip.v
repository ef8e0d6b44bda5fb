// Pivot reciprocal: seed from a 256-entry table, then one Newton step
module gj_recip (
    input         clk,
    input  [16:0] q,
    input  [16:0] q_copy,
    input  [143:0] seed_index,
    output [16:0] r
);

    // Seed table, SEED[i] = 2**25 / (2**16 + 256*i + 128) rounded half to even.
    // The index q[15:8] comes as nine register copies, each addressing the table for
    // one seed bit, because each index bit reaches much of the table.
    function automatic [8:0] seed_table(input [7:0] index);
        begin
            seed_table = 9'd0;
            case (index)
                8'd0: seed_table = 9'd511;
                8'd1: seed_table = 9'd509;
                8'd2: seed_table = 9'd507;
                8'd3: seed_table = 9'd505;
                8'd4: seed_table = 9'd503;
                8'd5: seed_table = 9'd501;
                8'd6: seed_table = 9'd499;
                8'd7: seed_table = 9'd497;
                8'd8: seed_table = 9'd496;
                8'd9: seed_table = 9'd494;
                8'd10: seed_table = 9'd492;
                8'd11: seed_table = 9'd490;
                8'd12: seed_table = 9'd488;
                8'd13: seed_table = 9'd486;
                8'd14: seed_table = 9'd485;
                8'd15: seed_table = 9'd483;
                8'd16: seed_table = 9'd481;
                8'd17: seed_table = 9'd479;
                8'd18: seed_table = 9'd477;
                8'd19: seed_table = 9'd476;
                8'd20: seed_table = 9'd474;
                8'd21: seed_table = 9'd472;
                8'd22: seed_table = 9'd471;
                8'd23: seed_table = 9'd469;
                8'd24: seed_table = 9'd467;
                8'd25: seed_table = 9'd466;
                8'd26: seed_table = 9'd464;
                8'd27: seed_table = 9'd462;
                8'd28: seed_table = 9'd461;
                8'd29: seed_table = 9'd459;
                8'd30: seed_table = 9'd457;
                8'd31: seed_table = 9'd456;
                8'd32: seed_table = 9'd454;
                8'd33: seed_table = 9'd453;
                8'd34: seed_table = 9'd451;
                8'd35: seed_table = 9'd450;
                8'd36: seed_table = 9'd448;
                8'd37: seed_table = 9'd447;
                8'd38: seed_table = 9'd445;
                8'd39: seed_table = 9'd444;
                8'd40: seed_table = 9'd442;
                8'd41: seed_table = 9'd441;
                8'd42: seed_table = 9'd439;
                8'd43: seed_table = 9'd438;
                8'd44: seed_table = 9'd436;
                8'd45: seed_table = 9'd435;
                8'd46: seed_table = 9'd433;
                8'd47: seed_table = 9'd432;
                8'd48: seed_table = 9'd430;
                8'd49: seed_table = 9'd429;
                8'd50: seed_table = 9'd428;
                8'd51: seed_table = 9'd426;
                8'd52: seed_table = 9'd425;
                8'd53: seed_table = 9'd423;
                8'd54: seed_table = 9'd422;
                8'd55: seed_table = 9'd421;
                8'd56: seed_table = 9'd419;
                8'd57: seed_table = 9'd418;
                8'd58: seed_table = 9'd417;
                8'd59: seed_table = 9'd415;
                8'd60: seed_table = 9'd414;
                8'd61: seed_table = 9'd413;
                8'd62: seed_table = 9'd412;
                8'd63: seed_table = 9'd410;
                8'd64: seed_table = 9'd409;
                8'd65: seed_table = 9'd408;
                8'd66: seed_table = 9'd406;
                8'd67: seed_table = 9'd405;
                8'd68: seed_table = 9'd404;
                8'd69: seed_table = 9'd403;
                8'd70: seed_table = 9'd401;
                8'd71: seed_table = 9'd400;
                8'd72: seed_table = 9'd399;
                8'd73: seed_table = 9'd398;
                8'd74: seed_table = 9'd397;
                8'd75: seed_table = 9'd395;
                8'd76: seed_table = 9'd394;
                8'd77: seed_table = 9'd393;
                8'd78: seed_table = 9'd392;
                8'd79: seed_table = 9'd391;
                8'd80: seed_table = 9'd390;
                8'd81: seed_table = 9'd388;
                8'd82: seed_table = 9'd387;
                8'd83: seed_table = 9'd386;
                8'd84: seed_table = 9'd385;
                8'd85: seed_table = 9'd384;
                8'd86: seed_table = 9'd383;
                8'd87: seed_table = 9'd382;
                8'd88: seed_table = 9'd380;
                8'd89: seed_table = 9'd379;
                8'd90: seed_table = 9'd378;
                8'd91: seed_table = 9'd377;
                8'd92: seed_table = 9'd376;
                8'd93: seed_table = 9'd375;
                8'd94: seed_table = 9'd374;
                8'd95: seed_table = 9'd373;
                8'd96: seed_table = 9'd372;
                8'd97: seed_table = 9'd371;
                8'd98: seed_table = 9'd370;
                8'd99: seed_table = 9'd369;
                8'd100: seed_table = 9'd368;
                8'd101: seed_table = 9'd367;
                8'd102: seed_table = 9'd366;
                8'd103: seed_table = 9'd365;
                8'd104: seed_table = 9'd364;
                8'd105: seed_table = 9'd363;
                8'd106: seed_table = 9'd362;
                8'd107: seed_table = 9'd361;
                8'd108: seed_table = 9'd360;
                8'd109: seed_table = 9'd359;
                8'd110: seed_table = 9'd358;
                8'd111: seed_table = 9'd357;
                8'd112: seed_table = 9'd356;
                8'd113: seed_table = 9'd355;
                8'd114: seed_table = 9'd354;
                8'd115: seed_table = 9'd353;
                8'd116: seed_table = 9'd352;
                8'd117: seed_table = 9'd351;
                8'd118: seed_table = 9'd350;
                8'd119: seed_table = 9'd349;
                8'd120: seed_table = 9'd348;
                8'd121: seed_table = 9'd347;
                8'd122: seed_table = 9'd346;
                8'd123: seed_table = 9'd345;
                8'd124: seed_table = 9'd344;
                8'd125: seed_table = 9'd344;
                8'd126: seed_table = 9'd343;
                8'd127: seed_table = 9'd342;
                8'd128: seed_table = 9'd341;
                8'd129: seed_table = 9'd340;
                8'd130: seed_table = 9'd339;
                8'd131: seed_table = 9'd338;
                8'd132: seed_table = 9'd337;
                8'd133: seed_table = 9'd337;
                8'd134: seed_table = 9'd336;
                8'd135: seed_table = 9'd335;
                8'd136: seed_table = 9'd334;
                8'd137: seed_table = 9'd333;
                8'd138: seed_table = 9'd332;
                8'd139: seed_table = 9'd331;
                8'd140: seed_table = 9'd331;
                8'd141: seed_table = 9'd330;
                8'd142: seed_table = 9'd329;
                8'd143: seed_table = 9'd328;
                8'd144: seed_table = 9'd327;
                8'd145: seed_table = 9'd326;
                8'd146: seed_table = 9'd326;
                8'd147: seed_table = 9'd325;
                8'd148: seed_table = 9'd324;
                8'd149: seed_table = 9'd323;
                8'd150: seed_table = 9'd322;
                8'd151: seed_table = 9'd322;
                8'd152: seed_table = 9'd321;
                8'd153: seed_table = 9'd320;
                8'd154: seed_table = 9'd319;
                8'd155: seed_table = 9'd319;
                8'd156: seed_table = 9'd318;
                8'd157: seed_table = 9'd317;
                8'd158: seed_table = 9'd316;
                8'd159: seed_table = 9'd315;
                8'd160: seed_table = 9'd315;
                8'd161: seed_table = 9'd314;
                8'd162: seed_table = 9'd313;
                8'd163: seed_table = 9'd312;
                8'd164: seed_table = 9'd312;
                8'd165: seed_table = 9'd311;
                8'd166: seed_table = 9'd310;
                8'd167: seed_table = 9'd309;
                8'd168: seed_table = 9'd309;
                8'd169: seed_table = 9'd308;
                8'd170: seed_table = 9'd307;
                8'd171: seed_table = 9'd307;
                8'd172: seed_table = 9'd306;
                8'd173: seed_table = 9'd305;
                8'd174: seed_table = 9'd304;
                8'd175: seed_table = 9'd304;
                8'd176: seed_table = 9'd303;
                8'd177: seed_table = 9'd302;
                8'd178: seed_table = 9'd302;
                8'd179: seed_table = 9'd301;
                8'd180: seed_table = 9'd300;
                8'd181: seed_table = 9'd300;
                8'd182: seed_table = 9'd299;
                8'd183: seed_table = 9'd298;
                8'd184: seed_table = 9'd298;
                8'd185: seed_table = 9'd297;
                8'd186: seed_table = 9'd296;
                8'd187: seed_table = 9'd296;
                8'd188: seed_table = 9'd295;
                8'd189: seed_table = 9'd294;
                8'd190: seed_table = 9'd294;
                8'd191: seed_table = 9'd293;
                8'd192: seed_table = 9'd292;
                8'd193: seed_table = 9'd292;
                8'd194: seed_table = 9'd291;
                8'd195: seed_table = 9'd290;
                8'd196: seed_table = 9'd290;
                8'd197: seed_table = 9'd289;
                8'd198: seed_table = 9'd288;
                8'd199: seed_table = 9'd288;
                8'd200: seed_table = 9'd287;
                8'd201: seed_table = 9'd286;
                8'd202: seed_table = 9'd286;
                8'd203: seed_table = 9'd285;
                8'd204: seed_table = 9'd285;
                8'd205: seed_table = 9'd284;
                8'd206: seed_table = 9'd283;
                8'd207: seed_table = 9'd283;
                8'd208: seed_table = 9'd282;
                8'd209: seed_table = 9'd282;
                8'd210: seed_table = 9'd281;
                8'd211: seed_table = 9'd280;
                8'd212: seed_table = 9'd280;
                8'd213: seed_table = 9'd279;
                8'd214: seed_table = 9'd279;
                8'd215: seed_table = 9'd278;
                8'd216: seed_table = 9'd277;
                8'd217: seed_table = 9'd277;
                8'd218: seed_table = 9'd276;
                8'd219: seed_table = 9'd276;
                8'd220: seed_table = 9'd275;
                8'd221: seed_table = 9'd274;
                8'd222: seed_table = 9'd274;
                8'd223: seed_table = 9'd273;
                8'd224: seed_table = 9'd273;
                8'd225: seed_table = 9'd272;
                8'd226: seed_table = 9'd272;
                8'd227: seed_table = 9'd271;
                8'd228: seed_table = 9'd271;
                8'd229: seed_table = 9'd270;
                8'd230: seed_table = 9'd269;
                8'd231: seed_table = 9'd269;
                8'd232: seed_table = 9'd268;
                8'd233: seed_table = 9'd268;
                8'd234: seed_table = 9'd267;
                8'd235: seed_table = 9'd267;
                8'd236: seed_table = 9'd266;
                8'd237: seed_table = 9'd266;
                8'd238: seed_table = 9'd265;
                8'd239: seed_table = 9'd265;
                8'd240: seed_table = 9'd264;
                8'd241: seed_table = 9'd263;
                8'd242: seed_table = 9'd263;
                8'd243: seed_table = 9'd262;
                8'd244: seed_table = 9'd262;
                8'd245: seed_table = 9'd261;
                8'd246: seed_table = 9'd261;
                8'd247: seed_table = 9'd260;
                8'd248: seed_table = 9'd260;
                8'd249: seed_table = 9'd259;
                8'd250: seed_table = 9'd259;
                8'd251: seed_table = 9'd258;
                8'd252: seed_table = 9'd258;
                8'd253: seed_table = 9'd257;
                8'd254: seed_table = 9'd257;
                8'd255: seed_table = 9'd256;
            endcase
        end
    endfunction

    function automatic seed_bit(input [7:0] index, input [3:0] select);
        reg [8:0] full;
        begin
            full = seed_table(index);
            seed_bit = full[select];
        end
    endfunction

    // Each seed bit's table is split by the index's top bit, and each half has its
    // own copy of the index, so that no index bit steers a whole table.
    wire [8:0] seed;

    genvar position;
    generate
        for (position = 0; position < 9; position = position + 1) begin : gen_seed
            wire [7:0] index_low = seed_index[16*position +: 8];
            wire [7:0] index_high = seed_index[16*position+8 +: 8];

            assign seed[position] = (~index_low[7] & seed_bit({1'b0, index_low[6:0]}, 4'(position))) | (index_high[7] & seed_bit({1'b1, index_high[6:0]}, 4'(position)));
        end
    endgenerate

    // Stage 1: q * seed in carry-save form. The rows are not negative and
    // add up to less than 2**26, so the two vectors add up exactly. q comes
    // twice, one copy for the rows of seed bits 0 to 4 and one for 5 to 8.
    reg [9*26-1:0] seed_rows;
    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
            seed_rows[bit_index*26 +: 26] = seed[bit_index] ? ({9'd0, bit_index < 5 ? q : q_copy} << bit_index) : 26'd0;
        end
    end

    wire [2*26-1:0] product_rows1;

    gj_csa_tree #(
        .ROWS(9),
        .WIDTH(26),
        .ROWS_OUT(2)
    ) u_tree1 (
        .rows(seed_rows),
        .reduced(product_rows1)
    );

    reg [8:0]  gj_recip_s1_seed;
    reg [53:0] gj_recip_s1_seed_copy;
    reg [25:0] gj_recip_s1_carry_copy;
    reg [25:0] gj_recip_s1_sum;
    reg [25:0] gj_recip_s1_carry;

    (* keep *)
    always @(posedge clk) begin
        gj_recip_s1_seed <= seed;
        gj_recip_s1_sum <= product_rows1[0 +: 26];
        gj_recip_s1_carry <= product_rows1[26 +: 26];
    end

    // The seed again for each third of the rows of the sum and of the carry,
    // because each bit selects a whole row, and the carry again for the rows of
    // seed bits 5 to 8
    (* keep *)
    always @(posedge clk) begin
        gj_recip_s1_carry_copy <= product_rows1[26 +: 26];
    end

    genvar copy;
    generate
        for (copy = 0; copy < 6; copy = copy + 1) begin : gen_seed_copy
            (* keep *)
            always @(posedge clk) begin
                gj_recip_s1_seed_copy[9*copy +: 9] <= seed;
            end
        end
    endgenerate

    // Stage 2: seed * d + 2**16 in carry-save form, with d = 2**26 - sum - carry.
    // Modulo 2**35 that is seed*~sum + seed*~carry + 2*seed + 2**16 - seed*2**26,
    // so no carry has to propagate here.
    wire [8:0]  seed_negated2;
    reg  [19*35-1:0] error_rows;
    reg  [25:0]      carry_row;

    assign seed_negated2 = 9'd0 - gj_recip_s1_seed;

    always @(*) begin
        for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
            carry_row = bit_index < 5 ? gj_recip_s1_carry : gj_recip_s1_carry_copy;
            error_rows[bit_index*35 +: 35] = {9'd0, gj_recip_s1_seed_copy[18+bit_index] ? ~gj_recip_s1_sum[25:18] : 8'd0,
                                              gj_recip_s1_seed_copy[9+bit_index] ? ~gj_recip_s1_sum[17:9] : 9'd0,
                                              gj_recip_s1_seed_copy[bit_index] ? ~gj_recip_s1_sum[8:0] : 9'd0} << bit_index;
            error_rows[(bit_index+9)*35 +: 35] = {9'd0, gj_recip_s1_seed_copy[45+bit_index] ? ~carry_row[25:18] : 8'd0,
                                                  gj_recip_s1_seed_copy[36+bit_index] ? ~carry_row[17:9] : 9'd0,
                                                  gj_recip_s1_seed_copy[27+bit_index] ? ~carry_row[8:0] : 9'd0} << bit_index;
        end
        error_rows[18*35 +: 35] = {seed_negated2, 9'd0, 1'b1, 6'd0, gj_recip_s1_seed, 1'b0};
    end

    wire [2*35-1:0] product_rows2;

    gj_csa_tree #(
        .ROWS(19),
        .WIDTH(35),
        .ROWS_OUT(2)
    ) u_tree2 (
        .rows(error_rows),
        .reduced(product_rows2)
    );

    // The 17 bits below the quotient are added here for their carry. Half an LSB
    // is already added, so a tie shows as zero low bits. A sum of two rows is zero
    // exactly when every bit's carry in would be the half-sum bit, so the tie needs
    // no carries. Stage 3 joins its two halves.
    wire [34:0] sum_row2 = product_rows2[0 +: 35];
    wire [34:0] carry_row2 = product_rows2[35 +: 35];
    wire        low_carry2;
    wire [16:0] tie_bits2;

    // Only the carry of the low sum is used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] low_sum2;
    /* verilator lint_on UNUSEDSIGNAL */

    gj_add #(
        .WIDTH(18)
    ) u_add2 (
        .a({1'b0, sum_row2[16:0]}),
        .b({1'b0, carry_row2[16:0]}),
        .carry_in(1'b0),
        .sum({low_carry2, low_sum2})
    );

    assign tie_bits2 = (sum_row2[16:0] ^ carry_row2[16:0]) ^ {sum_row2[15:0] | carry_row2[15:0], 1'b0};

    reg [17:0] gj_recip_s2_sum;
    reg [17:0] gj_recip_s2_carry;
    reg        gj_recip_s2_low_carry;
    reg [1:0]  gj_recip_s2_tie;

    always @(posedge clk) begin
        gj_recip_s2_sum <= sum_row2[34:17];
        gj_recip_s2_carry <= carry_row2[34:17];
        gj_recip_s2_low_carry <= low_carry2;
        gj_recip_s2_tie <= {tie_bits2[16:9] == 8'd0, tie_bits2[8:0] == 9'd0};
    end

    // Stage 3: divide by 2**17, round half to even, clamp to 17 bits. A tie is
    // rounded back down to even by clearing the result's LSB.
    // The stage holds only this add and the rounding, and with a carry tree it used
    // about half of the period, under the stage-balance floor. The carry therefore
    // ripples through the 18 bits, one carry cell a bit. Each carry cell is a module,
    // which synthesis maps on its own, because ABC given the whole chain rebuilds it
    // as a shallow tree.
    wire [16:0] generate3;
    wire [17:0] propagate3;
    wire [17:0] carry3;
    wire [17:0] biased3;
    wire [17:0] rounded3;

    assign generate3 = gj_recip_s2_sum[16:0] & gj_recip_s2_carry[16:0];
    assign propagate3 = gj_recip_s2_sum ^ gj_recip_s2_carry;
    assign carry3[0] = gj_recip_s2_low_carry;

    generate
        for (position = 0; position < 17; position = position + 1) begin : gen_carry
            gj_carry u_carry (
                .generate_in(generate3[position]),
                .propagate_in(propagate3[position]),
                .carry_in(carry3[position]),
                .carry_out(carry3[position+1])
            );
        end
    endgenerate

    assign biased3 = propagate3 ^ carry3;
    assign rounded3 = {biased3[17:1], biased3[0] & ~(&gj_recip_s2_tie)};

    reg [16:0] gj_recip_s3_r;

    always @(posedge clk) begin
        gj_recip_s3_r <= rounded3[17] ? 17'h1ffff : rounded3[16:0];
    end

    assign r = gj_recip_s3_r;

endmodule
