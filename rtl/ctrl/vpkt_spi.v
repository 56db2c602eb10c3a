// SPI mode 0 host port that turns each eight-byte transfer into one core register access.
module vpkt_spi (
    input  wire        board_rst,       // asynchronous, straight from the board reset
    input  wire        sclk,
    input  wire        cs_n,
    input  wire        mosi,
    output wire        miso,

    input  wire        clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst,             // host reset, also sampled by the access flags
    /* verilator lint_on SYNCASYNCNET */
    input  wire [2:0]  flag_set,        // refusals: bad address, in reset, busy
    input  wire [3:0]  flag_state,      // ACCESS_STATUS as the core decoder holds it
    output wire [3:0]  flag_raise,      // ACCESS_STATUS sets from here, after a host reset
    output reg         bus_req,
    output reg         bus_we,
    output reg  [15:0] bus_addr,
    output reg  [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,
    input  wire        bus_err,
    output reg         read_timeout
);

    localparam [7:0] WRITE = 8'h02;
    localparam [7:0] READ  = 8'h03;

    // The transfer state is cleared while CS_n is high, so every transfer starts from
    // its first bit without any SCLK edge before it.
    wire frame_rst = cs_n | board_rst;

    // TRANSFER, SAMPLED ON RISING EDGES
    // Only the bit count and the command are cleared. The shift register and the
    // address are written before they are used in every transfer.
    reg  [6:0]  bit_count;
    reg  [30:0] shift;
    reg  [7:0]  command;
    reg  [15:0] address;
    reg         answered;
    reg  [1:0]  request_count;      // Gray
    reg  [1:0]  response_count;     // Gray
    reg  [31:0] response_data;
    wire [1:0]  response_sync;

    always @(posedge sclk or posedge frame_rst) begin
        if (frame_rst) begin
            bit_count <= 7'd0;
            command   <= 8'd0;
            answered  <= 1'b0;
        end else begin
            if (bit_count != 7'd64)
                bit_count <= bit_count + 7'd1;
            if (bit_count == 7'd7)
                command <= {shift[6:0], mosi};
            if (bit_count == 7'd31)
                answered <= response_sync == request_count;
        end
    end

    always @(posedge sclk) begin
        shift <= {shift[29:0], mosi};
        if (bit_count == 7'd23)
            address <= {shift[14:0], mosi};
    end

    // REQUEST
    // Each request advances a two-bit Gray count, which the core compares with the count
    // of the last answered request. The count and the write flag are cleared by the board
    // reset only. A write launched on the last data edge must survive CS_n rising right
    // after that edge, which resets the transfer state above. Address and data are taken
    // with the count and need no reset.
    //
    // The count stops three ahead of the answered count, so requests that a host reset
    // drops never add up to a whole turn of the count, which would hide them. A request
    // launched there is not counted. Its address and data replace those of the newest
    // counted request, which the core has not taken yet.
    wire        read_launch  = bit_count == 7'd23 && command == READ;
    wire        write_launch = bit_count == 7'd63 && command == WRITE;
    wire [1:0]  request_binary  = {request_count[1], ^request_count};
    wire [1:0]  response_binary = {response_sync[1], ^response_sync};
    wire [1:0]  request_next    = request_binary + 2'd1;
    wire        request_room    = request_binary - response_binary != 2'd3;
    reg         request_we;
    reg  [15:0] request_addr;
    reg  [31:0] request_data;

    always @(posedge sclk or posedge board_rst) begin
        if (board_rst) begin
            request_count <= 2'd0;
            request_we    <= 1'b0;
        end else if (read_launch || write_launch) begin
            if (request_room)
                request_count <= request_next ^ {1'b0, request_next[1]};
            request_we <= write_launch;
        end
    end

    always @(posedge sclk) begin
        if (read_launch)
            request_addr <= {shift[14:0], mosi};
        else if (write_launch) begin
            request_addr <= address;
            request_data <= {shift[30:0], mosi};
        end
    end

    cdc_bit_sync #(.WIDTH(2)) response_synchronizer (
        .clk (sclk),
        .rst (board_rst),
        .d   (response_count),
        .q   (response_sync)
    );

    // MISO, DRIVEN ON FALLING EDGES
    reg [5:0]  out_count;
    reg [31:0] out_shift;
    reg        timeout_toggle;

    always @(negedge sclk or posedge frame_rst) begin
        if (frame_rst) begin
            out_count <= 6'd0;
            out_shift <= 32'd0;
        end else begin
            if (out_count != 6'd63)
                out_count <= out_count + 6'd1;
            if (out_count == 6'd31 && command == READ)
                out_shift <= answered ? response_data : 32'hFFFFFFFF;
            else
                out_shift <= {out_shift[30:0], 1'b0};
        end
    end

    always @(negedge sclk or posedge board_rst) begin
        if (board_rst)
            timeout_toggle <= 1'b0;
        else if (out_count == 6'd31 && command == READ && !answered)
            timeout_toggle <= ~timeout_toggle;
    end

    // The status byte is read straight from the kept flags in the core clock domain. Each
    // bit is sticky, so a bit that changes during the command byte is reported in this
    // transfer or the next.
    reg  [3:0] kept_flags;
    wire [7:0] status = {4'd0, kept_flags};

    assign miso = out_count < 6'd8 ? status[3'd7 - out_count[2:0]] : out_shift[31];

    // CORE SIDE
    wire [1:0] request_sync;

    cdc_bit_sync #(.WIDTH(2)) request_synchronizer (
        .clk (clk),
        .rst (rst),
        .d   (request_count),
        .q   (request_sync)
    );

    // Address and data are taken when the count is seen to move. They were written on
    // the same SCLK edge as the count and stay put for at least the next 24 SCLK edges.
    reg [1:0] arm_count;
    reg       armed;
    reg [1:0] request_seen;
    reg       busy;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            arm_count    <= 2'd0;
            armed        <= 1'b0;
            request_seen <= 2'd0;
            busy         <= 1'b0;
            bus_req      <= 1'b0;
        end else begin
            bus_req <= 1'b0;

            // The synchronizer refills after a reset before its moves count, so a request
            // left from before the reset is never replayed.
            if (!armed) begin
                arm_count    <= arm_count + 2'd1;
                armed        <= arm_count == 2'd3;
                request_seen <= request_sync;
            end else begin
                if (request_sync != request_seen && !busy) begin
                    request_seen <= request_sync;
                    busy         <= 1'b1;
                    bus_req      <= 1'b1;
                end
                if (busy && bus_ack)
                    busy <= 1'b0;
            end
        end
    end

    // The request words go with bus_req and need no reset.
    always @(posedge clk) begin
        if (armed && request_sync != request_seen && !busy) begin
            bus_we    <= request_we;
            bus_addr  <= request_addr;
            bus_wdata <= request_data;
        end
    end

    // ANSWER
    // The answered count is on the board reset alone, so it still names the last answered
    // request after a host reset. Requests that the host reset dropped, one or more, are
    // then seen once the synchronizer has refilled and are answered together as refused.
    // The read data is also refused for as long as the host reset lasts.
    wire flag_rst;
    wire dropped = !rst && !armed && arm_count == 2'd3 && request_sync != response_count;

    cdc_reset_sync flag_reset_sync (.clk(clk), .arst_in(board_rst), .rst_out(flag_rst));

    always @(posedge clk or posedge flag_rst) begin
        if (flag_rst) begin
            response_count  <= 2'd0;
            response_data   <= 32'hFFFFFFFF;
        end else if (dropped) begin
            response_count  <= request_sync;
            response_data   <= 32'hFFFFFFFF;
        end else if (rst) begin
            response_data   <= 32'hFFFFFFFF;
        end else if (busy && bus_ack) begin
            response_count  <= request_seen;
            response_data   <= bus_err ? 32'hFFFFFFFF : bus_rdata;
        end
    end

    // ACCESS FLAGS
    // The flags are kept here on the board reset alone. While the host reset is off they
    // follow the core decoder's ACCESS_STATUS, which the host reads and clears, and in
    // the first cycle after a host reset they set it again. A read timeout during a host
    // reset is kept, and a dropped request sets in_reset.
    wire timeout_sync;
    reg  timeout_seen;
    reg  host_down;
    reg  drop_seen;

    cdc_bit_sync timeout_synchronizer (
        .clk (clk),
        .rst (flag_rst),
        .d   (timeout_toggle),
        .q   (timeout_sync)
    );

    wire restore = host_down && !rst;

    always @(posedge clk or posedge flag_rst) begin
        if (flag_rst) begin
            timeout_seen <= 1'b0;
            read_timeout <= 1'b0;
            host_down    <= 1'b1;
            drop_seen    <= 1'b0;
            kept_flags   <= 4'd0;
        end else begin
            timeout_seen <= timeout_sync;
            read_timeout <= timeout_sync != timeout_seen;
            host_down    <= rst;
            drop_seen    <= dropped;
            if (rst || restore)
                kept_flags <= kept_flags | {read_timeout, 3'd0};
            else
                kept_flags <= flag_state | {read_timeout, flag_set[2], flag_set[1] | drop_seen, flag_set[0]};
        end
    end

    assign flag_raise = (restore ? kept_flags : 4'd0) | {2'd0, drop_seen, 1'b0};

endmodule
