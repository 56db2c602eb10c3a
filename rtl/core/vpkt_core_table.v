// Core copy of the double-buffered flow table, with the bank switch and commit flushes.
module vpkt_core_table (
    input             clk,
    input             rst,

    // SHADOW WRITE PORT
    input             we,
    input      [8:0]  addr,          // flow * 16 + field
    input      [31:0] wdata,

    // COMMIT
    input             commit_req,    // commit time written
    input             commit_cancel, // commit refused, or the scheduler was reset
    output reg        busy,
    input             bank_init,     // scheduler's bank, taken after reset
    output reg        bank_loaded,
    input             apply,         // builder has reached the COMMIT record
    input             apply_bank,
    output            bank,          // active bank
    output reg        flush_valid,
    output reg [31:0] flush_mask,    // removed or restarted flows
    output reg [31:0] restart_mask,

    // ACTIVE BANK CONTROL WORDS
    output     [31:0] flow_enable,
    output     [63:0] flow_card,
    output     [95:0] flow_slot,

    // READ PORT
    // A read returns two words {field 2i+1, field 2i} three cycles after its grant.
    // The builder has priority and the unpackers take turns.
    input             builder_req,
    input      [8:0]  builder_addr,  // {bank, flow, pair}
    output            builder_grant,
    input      [3:0]  unpack_req,
    input      [35:0] unpack_addr,
    output     [3:0]  unpack_grant,
    output reg [63:0] rd_data
);

    // BANK AND BUSY
    // The scheduler's bank comes through a two-stage synchronizer that the core
    // reset clears too, so it reads 0 for two cycles after the release. The
    // bank is taken on the fourth cycle, and the unpackers wait for it.
    reg       active_bank;
    reg [1:0] settle;

    assign bank = bank_loaded ? active_bank : bank_init;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active_bank <= 1'b0;
            bank_loaded <= 1'b0;
            settle      <= 2'd0;
            busy        <= 1'b0;
        end else begin
            if (!bank_loaded) begin
                settle <= settle + 1'b1;
                if (settle == 2'd3) begin
                    active_bank <= bank_init;
                    bank_loaded <= 1'b1;
                end
            end else if (apply) begin
                active_bank <= apply_bank;
            end

            // A new commit request wins over the end of the previous one
            if (commit_req)
                busy <= 1'b1;
            else if (apply || commit_cancel)
                busy <= 1'b0;
        end
    end

    // SHADOW WRITES
    // Writes queue here until the bank is loaded after a reset, so a write in
    // the first cycle after the release still reaches the right shadow bank.
    // A write queued once the bank is known keeps the shadow bank it met, in
    // case a commit switches the banks while it waits.
    wire        queue_empty;
    wire [42:0] queue_word;    // {bank known, shadow bank, addr, data}
    wire        queue_pop = bank_loaded && !queue_empty;

    /* verilator lint_off PINCONNECTEMPTY */
    vpkt_lut_fifo #(
        .WIDTH      (43),
        .DEPTH_BITS (3)
    ) write_queue (
        .clk     (clk),
        .rst     (rst),
        .clear   (1'b0),
        .wr_en   (we && !busy),
        .wr_data ({bank_loaded, ~active_bank, addr, wdata}),
        .full    (),
        .rd_en   (queue_pop),
        .rd_data (queue_word),
        .empty   (queue_empty)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The write itself is registered, because its enables reach every copy below
    reg        write;
    reg        shadow;
    reg [8:0]  write_addr;
    reg [31:0] write_data;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            write      <= 1'b0;
            shadow     <= 1'b0;
            write_addr <= 9'd0;
            write_data <= 32'd0;
        end else begin
            write      <= queue_pop;
            shadow     <= queue_word[42] ? queue_word[41] : ~active_bank;
            write_addr <= queue_word[40:32];
            write_data <= queue_word[31:0];
        end
    end

    // CONTROL WORD COPIES
    // Enable, card, slot and epoch of both banks are kept in registers for the
    // unpackers' flow search and the flush masks.
    reg [31:0] enable_0, enable_1;
    reg [1:0]  card_0  [0:31];
    reg [1:0]  card_1  [0:31];
    reg [2:0]  slot_0  [0:31];
    reg [2:0]  slot_1  [0:31];
    reg [7:0]  epoch_0 [0:31];
    reg [7:0]  epoch_1 [0:31];

    integer f;
    integer e;

    // The table survives a core reset, as the scheduler's copy does, so these
    // registers and the memories below start at zero from configuration only.
    initial begin
        enable_0 = 32'd0;
        enable_1 = 32'd0;
        for (e = 0; e < 32; e = e + 1) begin
            card_0[e]  = 2'd0;
            card_1[e]  = 2'd0;
            slot_0[e]  = 3'd0;
            slot_1[e]  = 3'd0;
            epoch_0[e] = 8'd0;
            epoch_1[e] = 8'd0;
        end
    end

    always @(posedge clk) begin
        if (write && write_addr[3:0] == 4'd0) begin
            if (shadow) begin
                enable_1[write_addr[8:4]] <= write_data[0];
                card_1[write_addr[8:4]]   <= write_data[2:1];
                slot_1[write_addr[8:4]]   <= write_data[5:3];
                epoch_1[write_addr[8:4]]  <= write_data[15:8];
            end else begin
                enable_0[write_addr[8:4]] <= write_data[0];
                card_0[write_addr[8:4]]   <= write_data[2:1];
                slot_0[write_addr[8:4]]   <= write_data[5:3];
                epoch_0[write_addr[8:4]]  <= write_data[15:8];
            end
        end
    end

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : active_copy
            assign flow_card[2*g +: 2] = active_bank ? card_1[g] : card_0[g];
            assign flow_slot[3*g +: 3] = active_bank ? slot_1[g] : slot_0[g];
        end
    endgenerate

    assign flow_enable = active_bank ? enable_1 : enable_0;

    // COMMIT FLUSH MASKS
    // Removed and restarted flows
    reg [31:0] removed;
    reg [31:0] restarted;

    always @(*) begin
        for (f = 0; f < 32; f = f + 1) begin
            if (apply_bank == bank) begin
                removed[f]   = 1'b0;
                restarted[f] = 1'b0;
            end else if (apply_bank) begin
                removed[f]   = enable_0[f] && !enable_1[f];
                restarted[f] = enable_1[f] && (!enable_0[f] || epoch_0[f] != epoch_1[f]);
            end else begin
                removed[f]   = enable_1[f] && !enable_0[f];
                restarted[f] = enable_0[f] && (!enable_1[f] || epoch_0[f] != epoch_1[f]);
            end
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_valid  <= 1'b0;
            flush_mask   <= 32'd0;
            restart_mask <= 32'd0;
        end else begin
            flush_valid <= apply;
            if (apply) begin
                flush_mask   <= removed | restarted;
                restart_mask <= restarted;
            end
        end
    end

    // TABLE MEMORY
    // Even and odd fields sit in separate 512 x 32 memories, one block each, so a
    // read returns a pair of fields.
    // Writes go to the shadow bank and are refused during a commit, so no read
    // meets a write to the same word
    (* no_rw_check *)
    reg [31:0] even_mem [0:511];
    (* no_rw_check *)
    reg [31:0] odd_mem  [0:511];
    reg [31:0] even_word;
    reg [31:0] odd_word;

    wire [8:0] write_index = {shadow, write_addr[8:4], write_addr[3:1]};
    integer    i;

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            even_mem[i] = 32'd0;
            odd_mem[i]  = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (write && !write_addr[0])
            even_mem[write_index] <= write_data;
    end

    always @(posedge clk) begin
        if (write && write_addr[0])
            odd_mem[write_index] <= write_data;
    end

    // READ ARBITER
    reg  [1:0] turn;
    reg  [3:0] pick;
    reg  [8:0] read_addr;
    reg  [8:0] read_addr_q;
    reg  [1:0] turn_index;
    integer    k;
    integer    j;

    always @(*) begin
        pick = 4'd0;
        for (k = 3; k >= 0; k = k - 1) begin
            turn_index = turn + k[1:0];
            if (unpack_req[turn_index])
                pick = 4'd1 << turn_index;
        end
    end

    assign builder_grant = builder_req;
    assign unpack_grant  = builder_req ? 4'd0 : pick;

    always @(*) begin
        read_addr = builder_addr;
        for (j = 0; j < 4; j = j + 1)
            if (!builder_req && pick[j])
                read_addr = unpack_addr[9*j +: 9];
    end

    always @(posedge clk or posedge rst) begin
        if (rst)
            turn <= 2'd0;
        else if (!builder_req && unpack_req != 4'd0)
            turn <= turn + 1'b1;
    end

    always @(posedge clk) begin
        read_addr_q <= read_addr;
        even_word   <= even_mem[read_addr_q];
        odd_word    <= odd_mem[read_addr_q];
        rd_data     <= {odd_word, even_word};
    end

endmodule
