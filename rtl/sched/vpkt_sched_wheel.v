// Timing wheel of the scheduler: 1,024 buckets of 32-bit flow masks in block RAM.
module vpkt_sched_wheel (
    input  wire         clk,
    input  wire         rst,
    input  wire [9:0]   bucket_prev,        // bucket of the previous slot
    input  wire [9:0]   bucket_cur,         // bucket of this slot
    input  wire [2:0]   delta,
    input  wire         jump,

    input  wire         file_wheel,         // filing port: send at 1, skip at 2, engine at 5
    input  wire [9:0]   file_bucket,
    input  wire [4:0]   file_flow,

    output wire [9:0]   join_first,
    output wire [9:0]   join_second,
    output wire         join_one,
    output wire         join_two,
    output reg  [31:0]  join_hold_first,
    output reg  [31:0]  join_hold_second
);

    // SLOT PHASE
    // A copy of the one-hot phase of the time unit, kept beside this unit's logic.
    // It is reset and released with the others, so all copies stay in step.
    // verilator lint_off UNUSEDSIGNAL
    reg [11:0] at_phase;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk)
        if (rst)
            at_phase <= 12'd1;
        else
            at_phase <= {at_phase[10:0], at_phase[11]};

    // Port B reads, port A writes, so the wheel stays in block RAM. A filing is a
    // read, a register and a write. The buckets the next slot may cross are read at
    // phases 10 and 11 and held, after every filing of this slot has been written.
    //   port B reads   2 send, 5 skip, 6 engine, 10 and 11 the next slot's joins
    //   port A writes  3 clear join 1, 4 send, 6 clear join 2, 7 skip, 8 engine
    // The engine's filing overlaps the skip's, so it adds the skip's flow when both
    // go to one bucket.
    integer wheel_index;

    reg  [31:0] wheel_mem [0:1023];
    reg  [9:0]  wa_addr;
    reg         wa_we;
    reg  [31:0] wa_wdata;
    reg  [9:0]  wb_addr;
    reg  [31:0] wb_rdata;
    reg  [31:0] wheel_hold;

    initial
        for (wheel_index = 0; wheel_index < 1024; wheel_index = wheel_index + 1)
            wheel_mem[wheel_index] = 32'd0;

    always @(posedge clk)
        if (wa_we)
            wheel_mem[wa_addr] <= wa_wdata;

    always @(posedge clk) begin
        wb_rdata   <= wheel_mem[wb_addr];
        wheel_hold <= wb_rdata;
        if (at_phase[11])
            join_hold_first <= wb_rdata;
        if (at_phase[0])
            join_hold_second <= wb_rdata;
    end

    assign join_first  = bucket_prev + 10'd1;
    assign join_second = bucket_prev + 10'd2;

    // The next slot's joins. The bucket holds for the whole slot, so both are
    // registered beside the RAM, away from the time unit.
    reg  [9:0] ahead_first, ahead_second;

    always @(posedge clk) begin
        ahead_first  <= bucket_cur + 10'd1;
        ahead_second <= bucket_cur + 10'd2;
    end
    assign join_one = !jump && (delta == 3'd1 || delta == 3'd2);
    assign join_two = !jump && delta == 3'd2;

    // PENDING FILINGS: SEND, SKIP, ENGINE
    reg        fs_valid, fk_valid, fe_valid;
    reg  [9:0] fs_bucket, fk_bucket, fe_bucket;
    reg  [4:0] fs_flow, fk_flow, fe_flow;

    always @(posedge clk)
        if (rst) begin
            fs_valid <= 1'b0;
            fk_valid <= 1'b0;
            fe_valid <= 1'b0;
        end else begin
            if (at_phase[1])
                fs_valid <= file_wheel;
            if (at_phase[2])
                fk_valid <= file_wheel;
            if (at_phase[5])
                fe_valid <= file_wheel;
        end

    always @(posedge clk) begin
        if (at_phase[1]) begin
            fs_bucket <= file_bucket;
            fs_flow   <= file_flow;
        end
        if (at_phase[2]) begin
            fk_bucket <= file_bucket;
            fk_flow   <= file_flow;
        end
        if (at_phase[5]) begin
            fe_bucket <= file_bucket;
            fe_flow   <= file_flow;
        end
    end

    // PORTS
    always @(*) begin
        wb_addr = fe_bucket;
        if (at_phase[2])
            wb_addr = fs_bucket;
        else if (at_phase[5])
            wb_addr = fk_bucket;
        else if (at_phase[10])
            wb_addr = ahead_first;
        else if (at_phase[11])
            wb_addr = ahead_second;
    end

    // The write of each phase is set up a cycle ahead from registers that hold
    // through it, so only the OR with the bucket read stays in the write cycle.
    reg        write_we, write_clear;
    reg  [9:0] write_addr;
    reg [31:0] write_hot;

    always @(posedge clk)
        if (rst)
            write_we <= 1'b0;
        else
            write_we <= (at_phase[2] && join_one) || (at_phase[3] && fs_valid) || (at_phase[5] && join_two) ||
                        (at_phase[6] && fk_valid) || (at_phase[7] && fe_valid);

    always @(posedge clk) begin
        write_clear <= at_phase[2] || at_phase[5];
        write_addr  <= at_phase[2] ? join_first : at_phase[3] ? fs_bucket : at_phase[5] ? join_second :
                       at_phase[6] ? fk_bucket : fe_bucket;
        write_hot   <= at_phase[3] ? 32'd1 << fs_flow :
                       at_phase[6] ? 32'd1 << fk_flow :
                       (32'd1 << fe_flow) | (fk_valid && fk_bucket == fe_bucket ? 32'd1 << fk_flow : 32'd0);
    end

    always @(*) begin
        wa_we    = write_we;
        wa_addr  = write_addr;
        wa_wdata = write_clear ? 32'd0 : wheel_hold | write_hot;
    end

endmodule
