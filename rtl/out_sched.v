// Output scheduler and equalizer lanes.
// Each accepted RB leaves a record here. When the cycle counter reaches the
// RB's start time we request the interpolated coefficients antenna by antenna
// and read the matching samples, so that both reach the lanes in the same
// cycle. The lanes' symbols and the interpolated SINRs form one output beat a
// subcarrier, which leaves at a fixed time after the subcarrier's last sample.
module out_sched #(
    parameter LANES = 4
) (
    input                     clk,
    input                     rst,
    input                     scan_en,
    input      [15:0]         cycle_count,

    input                     rb_valid,
    input      [15:0]         rb_t0,
    input      [8:0]          rb_sbuf_base,
    input      [2:0]          rb_tag0,
    input      [2:0]          rb_tag1,
    input                     rb_hold,
    input                     rb_last,

    output reg                sb_ren,
    output reg [8:0]          sb_raddr,
    input      [47:0]         sb_rdata,

    output reg                interp_valid,
    output reg [3:0]          interp_antenna,
    output reg [3:0]          interp_offset,
    output reg                interp_group,
    output reg [2:0]          interp_tag0,
    output reg [2:0]          interp_tag1,
    output reg                interp_hold,
    input                     coef_valid,
    input                     coef_first,
    input                     coef_last,
    input      [7:0]          coef_exp,
    input      [LANES*48-1:0] coef_data,
    input      [63:0]         sinr_data,

    output reg                m_axis_eq_tvalid,
    output reg [191:0]        m_axis_eq_tdata,
    output reg                m_axis_eq_tlast,
    output reg                sc_done
);

    localparam GROUPS = 4 / LANES;
    localparam SUBCARRIER_CYCLES = 16 * GROUPS;
    localparam BEAT_SPACING = 2 * GROUPS;
    localparam DEPTH = 5;
    localparam [0:0] LAST_GROUP = (GROUPS == 2);

    // The beat of subcarrier d must be sampled at the port 56 subcarrier times
    // plus seven sample beats after T0 + d*SUBCARRIER_CYCLES. It is sampled 27
    // cycles after the request of antenna 0 of the last layer group is loaded,
    // and rb_t0 is the counter one cycle after T0.
    localparam BEAT_LATENCY = 27;
    localparam integer START_DELAY = 56 * SUBCARRIER_CYCLES + 7 * BEAT_SPACING - BEAT_LATENCY - 1 - 16 * (GROUPS - 1);

    // RB queue, oldest record first. A record is {due, base, tag0, tag1, hold,
    // last}, where due is the counter value at which its first request loads.
    localparam RECORD = 33;

    reg [DEPTH*RECORD-1:0] queue;
    reg [2:0]              queue_count;
    wire [(DEPTH+1)*RECORD-1:0] queue_shifted = {{RECORD{1'b0}}, queue};

    wire [RECORD-1:0] record = {rb_t0 + START_DELAY[15:0], rb_sbuf_base, rb_tag0, rb_tag1, rb_hold, rb_last};
    wire [RECORD-1:0] head = queue[RECORD-1:0];
    wire [15:0]       head_due = head[32:17];
    wire [8:0]        head_base = head[16:8];
    wire [2:0]        head_tag0 = head[7:5];
    wire [2:0]        head_tag1 = head[4:2];
    wire              head_hold = head[1];
    wire              head_last = head[0];

    // A record joins the queue one cycle after rb_valid, from registered copies of
    // rb_valid, one for each half of each entry and one for the count, so that
    // rb_valid drives only the copies. Its RB starts long after that.
    reg [2*DEPTH:0]  rb_pending;
    reg [RECORD-1:0] record_held;

    always @(posedge clk) begin
        record_held <= record;
    end

    genvar copy;
    generate
        for (copy = 0; copy <= 2*DEPTH; copy = copy + 1) begin : gen_pending_copy
            (* keep *)
            always @(posedge clk) begin
                rb_pending[copy] <= rb_valid & ~rst;
            end
        end
    endgenerate

    // The count is also held decoded, count_is[2k] and count_is[2k+1] set when it is
    // k, one copy for each half of a record, and queue_busy when it is not 0, because
    // the write selects reach every bit of the queue.
    reg [2*DEPTH+1:0] count_is;
    reg               queue_busy;
    reg [2:0]         queue_count_next;

    // Equality on the 16-bit counter is wrap-safe, because an RB waits far less than 2**16 cycles
    wire start = queue_busy & (cycle_count == head_due);

    always @(*) begin
        if (rb_pending[2*DEPTH] & ~start) begin
            queue_count_next = queue_count + 3'd1;
        end else if (start & ~rb_pending[2*DEPTH]) begin
            queue_count_next = queue_count - 3'd1;
        end else begin
            queue_count_next = queue_count;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            queue_busy <= 1'b0;
        end else begin
            queue_busy <= queue_count_next != 3'd0;
        end
    end

    // The head leaves when its RB starts, and a new record joins behind the others
    genvar entry;
    genvar half;
    generate
        for (entry = 0; entry <= DEPTH; entry = entry + 1) begin : gen_count_copy
            for (half = 0; half < 2; half = half + 1) begin : gen_half
                (* keep *)
                always @(posedge clk) begin
                    if (rst) begin
                        count_is[2*entry+half] <= entry == 0;
                    end else begin
                        count_is[2*entry+half] <= queue_count_next == entry;
                    end
                end
            end
        end

        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : gen_queue
            for (half = 0; half < 2; half = half + 1) begin : gen_half
                localparam LOW = half == 0 ? 0 : RECORD / 2;
                localparam WIDTH = half == 0 ? RECORD / 2 : RECORD - RECORD / 2;

                wire free_here = start ? count_is[2*(entry+1)+half] : count_is[2*entry+half];

                always @(posedge clk) begin
                    if (rb_pending[2*entry+half] & free_here) begin
                        queue[RECORD*entry + LOW +: WIDTH] <= record_held[LOW +: WIDTH];
                    end else if (start) begin
                        queue[RECORD*entry + LOW +: WIDTH] <= queue_shifted[RECORD*(entry+1) + LOW +: WIDTH];
                    end
                end
            end
        end
    endgenerate

    // Request sequence: antennas, then layer groups, then subcarriers
    reg [8:0] sequence_base;
    reg       sequence_last;

    wire request_end = (interp_antenna == 4'd15) & (interp_group == LAST_GROUP);

    always @(posedge clk) begin
        if (rst) begin
            interp_valid <= 1'b0;
        end else if (start) begin
            interp_valid <= 1'b1;
        end else if (request_end & (interp_offset == 4'd11)) begin
            interp_valid <= 1'b0;
        end
        if (start) begin
            interp_antenna <= 4'd0;
            interp_offset <= 4'd0;
            interp_group <= 1'b0;
            interp_tag0 <= head_tag0;
            interp_tag1 <= head_tag1;
            interp_hold <= head_hold;
            sequence_base <= head_base;
            sequence_last <= head_last;
        end else if (interp_valid) begin
            interp_antenna <= interp_antenna + 4'd1;
            if (request_end) begin
                interp_group <= 1'b0;
                interp_offset <= interp_offset + 4'd1;
            end else if (interp_antenna == 4'd15) begin
                interp_group <= 1'b1;
            end
        end
    end

    // Sample reads trail the requests by three cycles, one word for two
    // antennas. The word's load enable reaches every bit, so it has a copy for
    // each 12 bits. Each lane picks its half of the word itself.
    reg        read1_valid;
    reg [8:0]  read1_addr;
    reg        read2_valid;
    reg [8:0]  read2_addr;
    reg        return1_valid;
    reg        return2_valid;
    reg        sample_even;
    reg        sample_odd;
    reg [3:0]  sample_load;
    reg [LANES-1:0] sample_high;
    reg [47:0] sample_word;

    always @(posedge clk) begin
        if (rst) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
            sb_ren <= 1'b0;
            return1_valid <= 1'b0;
            return2_valid <= 1'b0;
            sample_even <= 1'b0;
            sample_odd <= 1'b0;
        end else begin
            read1_valid <= interp_valid & ~interp_antenna[0];
            read2_valid <= read1_valid;
            sb_ren <= read2_valid;
            return1_valid <= sb_ren;
            return2_valid <= return1_valid;
            sample_even <= return2_valid;
            sample_odd <= sample_even;
        end
        read1_addr <= sequence_base + {2'b00, interp_offset, interp_antenna[3:1]};
        read2_addr <= read1_addr;
        sb_raddr <= read2_addr;
    end

    genvar part;
    generate
        for (part = 0; part < 4; part = part + 1) begin : gen_sample_copy
            (* keep *)
            always @(posedge clk) begin
                sample_load[part] <= return1_valid;
            end

            always @(posedge clk) begin
                if (sample_load[part]) begin
                    sample_word[12*part +: 12] <= sb_rdata[12*part +: 12];
                end
            end
        end

        // The half select once for each lane
        for (part = 0; part < LANES; part = part + 1) begin : gen_select_copy
            (* keep *)
            always @(posedge clk) begin
                sample_high[part] <= sample_even;
            end
        end
    endgenerate

    wire        lane_sample_valid = sample_even | sample_odd;

    // Lanes
    wire [LANES-1:0]    lane_symbol_valid;
    wire [LANES*32-1:0] lane_symbols;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            eq_lane u_lane (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .sample_valid(lane_sample_valid),
                .sample_pair(sample_word),
                .sample_high(sample_high[lane]),
                .coef_valid(coef_valid),
                .coef_first(coef_first),
                .coef_last(coef_last),
                .coef_exp(coef_exp),
                .coef(coef_data[48*lane +: 48]),
                .lane_s3_valid(lane_symbol_valid[lane]),
                .lane_s3_symbol(lane_symbols[32*lane +: 32])
            );
        end
    endgenerate

    // A lane result belongs to the group whose last request was loaded 10
    // cycles before it. The next such request comes 16 cycles after that one,
    // so one register each for the group and the allocation's end is enough.
    reg result_group;
    reg result_end;

    always @(posedge clk) begin
        if (interp_valid & (interp_antenna == 4'd15)) begin
            result_group <= interp_group;
            result_end <= sequence_last & (interp_offset == 4'd11) & (interp_group == LAST_GROUP);
        end
    end

    wire         beat_ready = lane_symbol_valid[0] & (result_group == LAST_GROUP);
    wire [127:0] beat_symbols;

    generate
        if (GROUPS == 1) begin : gen_single
            assign beat_symbols = lane_symbols;
        end else begin : gen_paired
            reg [LANES*32-1:0] first_symbols;

            always @(posedge clk) begin
                if (lane_symbol_valid[0] & ~result_group) begin
                    first_symbols <= lane_symbols;
                end
            end

            assign beat_symbols = {lane_symbols, first_symbols};
        end
    endgenerate

    // Output beat, zero between beats. The count pulse is a register of its own,
    // apart from the port's valid, because it enables a whole counter.
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            m_axis_eq_tvalid <= 1'b0;
            m_axis_eq_tdata <= 192'd0;
            m_axis_eq_tlast <= 1'b0;
        end else begin
            m_axis_eq_tvalid <= beat_ready;
            m_axis_eq_tdata <= beat_ready ? {sinr_data, beat_symbols} : 192'd0;
            m_axis_eq_tlast <= beat_ready & result_end;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            sc_done <= 1'b0;
        end else begin
            sc_done <= beat_ready;
        end
    end

endmodule
