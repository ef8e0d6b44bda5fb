// Control and status registers on core_clk, reached from the register ring. A request
// arrives as a toggle with its command words held stable beside it. Once synchronized,
// the toggle makes the access in one cycle and latches the status and read data, and the
// acknowledge toggle follows it back. In reset the acknowledge still follows the request,
// with status 2 and no access, so no request is left pending when the reset ends.
module csr #(
    parameter LANES = 4
) (
    input             clk,
    input             core_rst,
    input             req_toggle_ring,
    input             req_write,
    input      [7:0]  req_addr,
    input      [31:0] req_wdata,
    output reg        ack_toggle,
    output reg [1:0]  resp_status,
    output reg [31:0] resp_rdata,
    input             est_frame_err,
    input             rx_frame_err,
    input             late_rb,
    input             sc_done,
    input             anchor_done,
    input             anchor_lat_valid,
    input      [15:0] anchor_lat,
    output reg        ctrl_enable
);

    localparam [7:0] ADDR_ID = 8'd0;
    localparam [7:0] ADDR_CTRL = 8'd1;
    localparam [7:0] ADDR_STATUS = 8'd2;
    localparam [7:0] ADDR_SC_COUNT = 8'd3;
    localparam [7:0] ADDR_ANCHOR_COUNT = 8'd4;
    localparam [7:0] ADDR_ANCHOR_LAT = 8'd5;

    localparam [1:0] RESP_DONE = 2'd1;
    localparam [1:0] RESP_IN_RESET = 2'd2;
    localparam [1:0] RESP_NO_REGISTER = 2'd3;

    localparam [15:0] ID_CODE = 16'hA7D3;
    localparam [7:0] ID_VERSION = 8'd1;
    localparam [7:0] ID_LANES = LANES;

    reg  [3:0]  status_flags;
    reg  [31:0] sc_count;
    reg  [31:0] anchor_count;
    reg  [15:0] anchor_lat_max;
    reg  [31:0] read_data;

    wire        req_sync;
    wire        access;
    wire        addr_valid;
    wire        write_ctrl;
    wire        write_status;
    wire        write_lat;
    wire [3:0]  status_set;

    // Request from the ring domain
    sync_2ff #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .d(req_toggle_ring),
        .q(req_sync)
    );

    assign access = (req_sync != ack_toggle);
    assign addr_valid = (req_addr <= ADDR_ANCHOR_LAT);
    assign write_ctrl = access && req_write && (req_addr == ADDR_CTRL);
    assign write_status = access && req_write && (req_addr == ADDR_STATUS);
    assign write_lat = access && req_write && (req_addr == ADDR_ANCHOR_LAT);
    assign status_set = {1'b0, late_rb, rx_frame_err, est_frame_err};

    // Control
    always @(posedge clk) begin
        if (core_rst) begin
            ctrl_enable <= 1'b1;
        end else if (write_ctrl) begin
            ctrl_enable <= req_wdata[0];
        end
    end

    // Sticky flags
    // An event in the cycle of its clear keeps the flag set.
    always @(posedge clk) begin
        if (core_rst) begin
            status_flags <= 4'b1000;
        end else if (write_status) begin
            status_flags <= (status_flags & ~req_wdata[3:0]) | status_set;
        end else begin
            status_flags <= status_flags | status_set;
        end
    end

    // Event counters
    always @(posedge clk) begin
        if (core_rst) begin
            sc_count <= 32'd0;
        end else if (sc_done) begin
            sc_count <= sc_count + 32'd1;
        end
    end

    always @(posedge clk) begin
        if (core_rst) begin
            anchor_count <= 32'd0;
        end else if (anchor_done) begin
            anchor_count <= anchor_count + 32'd1;
        end
    end

    // Largest anchor latency
    // A clear in the cycle of a new latency keeps the new latency.
    always @(posedge clk) begin
        if (core_rst) begin
            anchor_lat_max <= 16'd0;
        end else if (write_lat) begin
            anchor_lat_max <= anchor_lat_valid ? anchor_lat : 16'd0;
        end else if (anchor_lat_valid && anchor_lat > anchor_lat_max) begin
            anchor_lat_max <= anchor_lat;
        end
    end

    // Read select
    always @(*) begin
        case (req_addr)
            ADDR_ID: read_data = {ID_CODE, ID_VERSION, ID_LANES};
            ADDR_CTRL: read_data = {31'd0, ctrl_enable};
            ADDR_STATUS: read_data = {28'd0, status_flags};
            ADDR_SC_COUNT: read_data = sc_count;
            ADDR_ANCHOR_COUNT: read_data = anchor_count;
            ADDR_ANCHOR_LAT: read_data = {16'd0, anchor_lat_max};
            default: read_data = req_wdata;
        endcase
    end

    // Answer
    // Writes and refused accesses return the request's own data, so the ring node
    // copies the answer into the packet without looking at the status.
    always @(posedge clk) begin
        ack_toggle <= req_sync;
    end

    // The answer words change only in the cycle of an access, with the acknowledge, so
    // they hold while the ring node synchronizes the toggle and copies them. An access in
    // a cycle of core reset is answered with status 2 and the request's own data.
    always @(posedge clk) begin
        if (access) begin
            if (core_rst) begin
                resp_status <= RESP_IN_RESET;
            end else begin
                resp_status <= addr_valid ? RESP_DONE : RESP_NO_REGISTER;
            end
        end
    end

    always @(posedge clk) begin
        if (access) begin
            resp_rdata <= (core_rst || req_write) ? req_wdata : read_data;
        end
    end

endmodule
