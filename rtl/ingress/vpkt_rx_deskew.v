// Three-lane deskew on the /A/ column, with one small FIFO per lane.
module vpkt_rx_deskew #(
    parameter SKEW_LIMIT = 5             // entries from a held /A/ on at which it is dropped
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [2:0]  lane_valid,
    input  wire [23:0] lane_data,
    input  wire [2:0]  lane_k,
    input  wire [2:0]  lane_err,
    input  wire [2:0]  lane_align,       // /A/, /S/ and /T/ without error
    input  wire [2:0]  lane_start,
    input  wire [2:0]  lane_term,
    output reg         done,             // pulse when a second /A/ column confirms the lock
    output reg         overflow,
    output reg         col_valid,
    output reg  [23:0] col_data,
    output reg  [2:0]  col_k,
    output reg  [2:0]  col_err,
    output reg  [2:0]  col_align,        // per lane: /A/ without error
    output reg  [2:0]  col_start,
    output reg  [2:0]  col_term
);

    // LANE FIFOS
    // Eight entries of {term, start, align, err, k, data} in distributed RAM with an
    // asynchronous read. The lanes flag the control characters, so that neither the
    // pop path nor the parser compares bytes.
    reg  [12:0] fifo0 [0:7];
    reg  [12:0] fifo1 [0:7];
    reg  [12:0] fifo2 [0:7];
    reg  [3:0]  wr_ptr0, wr_ptr1, wr_ptr2;           // one wrap bit above the address
    reg  [3:0]  rd_ptr0, rd_ptr1, rd_ptr2;
    reg  [3:0]  rd_next0, rd_next1, rd_next2;        // each read pointer plus one
    reg  [2:0]  too_far;                             // a held /A/ is SKEW_LIMIT deep
    reg         popped;                              // columns leave at most every other cycle
    reg         locked;
    reg         confirmed;                           // an /A/ column seen after the lock

    wire [2:0] is_align = lane_align;
    wire [2:0] is_start = lane_start;
    wire [2:0] is_term  = lane_term;

    always @(posedge clk) begin
        if (lane_valid[0])
            fifo0[wr_ptr0[2:0]] <= {is_term[0], is_start[0], is_align[0], lane_err[0], lane_k[0], lane_data[7:0]};
        if (lane_valid[1])
            fifo1[wr_ptr1[2:0]] <= {is_term[1], is_start[1], is_align[1], lane_err[1], lane_k[1], lane_data[15:8]};
        if (lane_valid[2])
            fifo2[wr_ptr2[2:0]] <= {is_term[2], is_start[2], is_align[2], lane_err[2], lane_k[2], lane_data[23:16]};
    end

    wire [12:0] head0 = fifo0[rd_ptr0[2:0]];
    wire [12:0] head1 = fifo1[rd_ptr1[2:0]];
    wire [12:0] head2 = fifo2[rd_ptr2[2:0]];

    // POP
    // While searching, each decision is registered and then applied, so searching
    // pops at most every other cycle, which still outruns the lanes.
    // An /A/ column is taken only while no held /A/ is SKEW_LIMIT deep. A lane that
    // leads by the allowed skew holds four entries when the last /A/ arrives, and a
    // lane whose /A/ waits for a copy eight columns later holds five by then.
    // A lane's head is present when it held two entries last cycle, or held one that
    // was not popped, or has just been written. The flags are registered, so the pop
    // decision does not wait for a pointer compare.
    reg  [2:0] held_one;
    reg  [2:0] held_two;
    reg  [2:0] pushed;
    reg  [2:0] pop_last;
    wire [2:0] present     = held_two | (held_one & ~pop_last) | pushed;
    wire [2:0] head_align  = present & {head2[10], head1[10], head0[10]};
    wire       lock_column = head_align == 3'b111 && too_far == 3'b000;
    wire [2:0] decision    = lock_column ? 3'b111 : present & (~head_align | too_far);
    wire [2:0] drop_align  = lock_column ? 3'b000 : head_align & too_far;
    reg  [2:0] search_pop;
    reg  [2:0] search_drop;              // the registered decision drops a held /A/
    reg        search_lock;              // the registered decision takes the /A/ column
    reg  [2:0] pop;

    // Locked lanes pop together, and the lock column itself pops all three, so a
    // locked cycle with popped clear follows no pop on any lane. pop_last can then be
    // left out of the locked test, which takes it a LUT level shorter.
    wire [2:0] available = held_one | pushed;

    always @(*) begin
        if (!enable)
            pop = 3'b000;
        else if (locked)
            pop = (available == 3'b111 && !popped) ? 3'b111 : 3'b000;
        else
            pop = search_pop;
    end

    // POINTERS
    wire [3:0] fill0 = wr_ptr0 - rd_ptr0;
    wire [3:0] fill1 = wr_ptr1 - rd_ptr1;
    wire [3:0] fill2 = wr_ptr2 - rd_ptr2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wr_ptr0     <= 4'd0;
            wr_ptr1     <= 4'd0;
            wr_ptr2     <= 4'd0;
            rd_ptr0     <= 4'd0;
            rd_ptr1     <= 4'd0;
            rd_ptr2     <= 4'd0;
            rd_next0    <= 4'd1;
            rd_next1    <= 4'd1;
            rd_next2    <= 4'd1;
            too_far     <= 3'd0;
            locked      <= 1'b0;
            confirmed   <= 1'b0;
            popped      <= 1'b0;
            done        <= 1'b0;
            overflow    <= 1'b0;
            search_pop  <= 3'd0;
            search_drop <= 3'd0;
            search_lock <= 1'b0;
            held_one    <= 3'd0;
            held_two    <= 3'd0;
            pushed      <= 3'd0;
            pop_last    <= 3'd0;
        end else if (!enable) begin
            wr_ptr0     <= 4'd0;
            wr_ptr1     <= 4'd0;
            wr_ptr2     <= 4'd0;
            rd_ptr0     <= 4'd0;
            rd_ptr1     <= 4'd0;
            rd_ptr2     <= 4'd0;
            rd_next0    <= 4'd1;
            rd_next1    <= 4'd1;
            rd_next2    <= 4'd1;
            too_far     <= 3'd0;
            locked      <= 1'b0;
            confirmed   <= 1'b0;
            popped      <= 1'b0;
            done        <= 1'b0;
            overflow    <= 1'b0;
            search_pop  <= 3'd0;
            search_drop <= 3'd0;
            search_lock <= 1'b0;
            held_one    <= 3'd0;
            held_two    <= 3'd0;
            pushed      <= 3'd0;
            pop_last    <= 3'd0;
        end else begin
            wr_ptr0     <= wr_ptr0 + {3'd0, lane_valid[0]};
            wr_ptr1     <= wr_ptr1 + {3'd0, lane_valid[1]};
            wr_ptr2     <= wr_ptr2 + {3'd0, lane_valid[2]};
            // The incremented pointers are ready before the pop is known.
            // A dropped /A/ takes the entries behind it along, so the lane meets its
            // next /A/ with no backlog. None of them can be an /A/ at the minimum
            // spacing.
            if (search_drop[0]) begin
                rd_ptr0  <= wr_ptr0;
                rd_next0 <= wr_ptr0 + 4'd1;
            end else if (pop[0]) begin
                rd_ptr0  <= rd_next0;
                rd_next0 <= rd_next0 + 4'd1;
            end
            if (search_drop[1]) begin
                rd_ptr1  <= wr_ptr1;
                rd_next1 <= wr_ptr1 + 4'd1;
            end else if (pop[1]) begin
                rd_ptr1  <= rd_next1;
                rd_next1 <= rd_next1 + 4'd1;
            end
            if (search_drop[2]) begin
                rd_ptr2  <= wr_ptr2;
                rd_next2 <= wr_ptr2 + 4'd1;
            end else if (pop[2]) begin
                rd_ptr2  <= rd_next2;
                rd_next2 <= rd_next2 + 4'd1;
            end
            // Judged on the fill before this cycle's pop. After a drop the lane holds
            // at most the entry written in this cycle, which pushed covers.
            too_far     <= {fill2 >= SKEW_LIMIT, fill1 >= SKEW_LIMIT, fill0 >= SKEW_LIMIT} & ~search_drop;
            held_one    <= {fill2 != 4'd0, fill1 != 4'd0, fill0 != 4'd0} & ~search_drop;
            held_two    <= {fill2 > 4'd1, fill1 > 4'd1, fill0 > 4'd1} & ~search_drop;
            pushed      <= lane_valid;
            pop_last    <= pop;
            overflow    <= fill0[3] || fill1[3] || fill2[3];
            popped      <= pop[0];
            search_pop  <= (locked || search_pop != 3'd0) ? 3'd0 : decision;
            search_drop <= (locked || search_pop != 3'd0) ? 3'd0 : drop_align;
            search_lock <= !locked && search_pop == 3'd0 && lock_column;
            // A lock on a false /A/, such as one made by a bit error, shows up at the
            // next /A/, and the search starts again from there. The check
            // is made on the registered column a cycle after its pop, which is safe
            // because a locked pop is never followed by another in the next cycle.
            done        <= locked && !confirmed && col_valid && col_align == 3'b111;
            if (locked && !confirmed && col_valid && col_align != 3'b000) begin
                confirmed <= col_align == 3'b111;
                locked    <= col_align == 3'b111;
            end else begin
                locked <= locked || search_lock;
            end
        end
    end

    // COLUMN OUTPUT
    // Every column field is read only with col_valid, so only that flag is reset, and
    // the fields load the heads in every cycle, which keeps the pop off 39 enables.
    always @(posedge clk or posedge rst)
        if (rst)
            col_valid <= 1'b0;
        else
            col_valid <= locked && pop[0];

    always @(posedge clk) begin
        col_data  <= {head2[7:0], head1[7:0], head0[7:0]};
        col_k     <= {head2[8], head1[8], head0[8]};
        col_err   <= {head2[9], head1[9], head0[9]};
        col_align <= {head2[10], head1[10], head0[10]};
        col_start <= {head2[11], head1[11], head0[11]};
        col_term  <= {head2[12], head1[12], head0[12]};
    end

endmodule
