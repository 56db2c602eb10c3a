// Core data path: four line unpackers, the fragment store, the rings and the packet builder.
module vpkt_core #(
    parameter DEC_BITS = 154
) (
    input                 clk,
    input                 rst,
    input                 sched_down,     // scheduler in reset: flush rings and builder

    // CARD FIFOS, card c in the c-th field
    output [3:0]          card_rd_en,
    input  [287:0]        card_rd_data,
    input  [3:0]          card_rd_empty,
    input  [3:0]          card_up,

    // READY RECORDS
    output                ready_valid,
    output [36:0]         ready_data,
    input                 ready_ready,

    // DECISIONS
    input                 dec_valid,
    input  [DEC_BITS-1:0] dec_data,
    output                dec_ready,

    // EGRESS WORDS
    output                eg_valid,
    output [71:0]         eg_data,
    input                 eg_ready,

    // FLOW TABLE
    input                 tbl_we,
    input  [8:0]          tbl_addr,
    input  [31:0]         tbl_wdata,
    input                 commit_req,
    input                 commit_cancel,
    input                 bank_init,
    output                busy,
    output                bank,

    // MONITOR EVENTS, unpackers 0 to 3 then the builder
    output [4:0]          mon_valid,
    output [24:0]         mon_flow,
    output [19:0]         mon_code,
    output [79:0]         mon_amount
);

    // TABLE
    wire        bank_loaded;
    wire        apply;
    wire        apply_bank;
    wire        flush_valid;
    wire [31:0] flush_mask;
    wire [31:0] restart_mask;
    wire [31:0] flow_enable;
    wire [63:0] flow_card;
    wire [95:0] flow_slot;
    wire        builder_req;
    wire [8:0]  builder_addr;
    wire        builder_grant;
    wire [3:0]  unpack_req;
    wire [35:0] unpack_addr;
    wire [3:0]  unpack_grant;
    wire [63:0] table_data;

    vpkt_core_table table_copy (
        .clk           (clk),
        .rst           (rst),
        .we            (tbl_we),
        .addr          (tbl_addr),
        .wdata         (tbl_wdata),
        .commit_req    (commit_req),
        .commit_cancel (commit_cancel || sched_down),
        .busy          (busy),
        .bank_init     (bank_init),
        .bank_loaded   (bank_loaded),
        .apply         (apply),
        .apply_bank    (apply_bank),
        .bank          (bank),
        .flush_valid   (flush_valid),
        .flush_mask    (flush_mask),
        .restart_mask  (restart_mask),
        .flow_enable   (flow_enable),
        .flow_card     (flow_card),
        .flow_slot     (flow_slot),
        .builder_req   (builder_req),
        .builder_addr  (builder_addr),
        .builder_grant (builder_grant),
        .unpack_req    (unpack_req),
        .unpack_addr   (unpack_addr),
        .unpack_grant  (unpack_grant),
        .rd_data       (table_data)
    );

    // RINGS
    wire [3:0]   commit_valid;
    wire [3:0]   commit_accept;
    wire [19:0]  commit_flow;
    wire [19:0]  commit_slot;
    wire [19:0]  commit_next;
    wire [127:0] commit_tag;
    wire [43:0]  commit_length;
    wire [3:0]   commit_bank;
    wire [51:0]  commit_addr;
    wire [19:0]  view_flow;
    wire [23:0]  view_used;
    wire [19:0]  view_wr_ptr;
    wire [3:0]   view_wait;
    wire [3:0]   view_record;
    wire [3:0]   view_entry;
    wire [3:0]   view_restart;
    wire [63:0]  view_frame;
    wire [3:0]   clear_wait;
    wire [4:0]   head_flow;
    wire [5:0]   head_avail;
    wire [61:0]  head_desc;
    wire         take;
    wire [4:0]   take_flow;
    wire [4:0]   take_next;
    wire         take_free;
    wire         retire;
    wire [4:0]   retire_flow;
    wire         restart_valid;
    wire [4:0]   restart_flow;
    wire [15:0]  restart_frame;

    // Cards count as down until the bank is loaded, so no line is looked up
    // in the wrong bank after a core reset.
    wire [3:0]   card_live = card_up & {4{bank_loaded}};

    vpkt_rings rings (
        .clk           (clk),
        .rst           (rst),
        .flush_all     (sched_down),
        .flow_card     (flow_card),
        .card_up       (card_live),
        .flush_valid   (flush_valid),
        .flush_mask    (flush_mask),
        .restart_mask  (restart_mask),
        .restart_valid (restart_valid),
        .restart_flow  (restart_flow),
        .restart_frame (restart_frame),
        .commit_valid  (commit_valid),
        .commit_accept (commit_accept),
        .commit_flow   (commit_flow),
        .commit_slot   (commit_slot),
        .commit_next   (commit_next),
        .commit_tag    (commit_tag),
        .commit_length (commit_length),
        .commit_bank   (commit_bank),
        .commit_addr   (commit_addr),
        .view_flow     (view_flow),
        .view_used     (view_used),
        .view_wr_ptr   (view_wr_ptr),
        .view_wait     (view_wait),
        .view_record   (view_record),
        .view_entry    (view_entry),
        .view_restart  (view_restart),
        .view_frame    (view_frame),
        .clear_wait    (clear_wait),
        .head_flow     (head_flow),
        .head_avail    (head_avail),
        .head_desc     (head_desc),
        .take          (take),
        .take_flow     (take_flow),
        .take_next     (take_next),
        .take_free     (take_free),
        .retire        (retire),
        .retire_flow   (retire_flow),
        .ready_valid   (ready_valid),
        .ready_data    (ready_data),
        .ready_ready   (ready_ready)
    );

    // STORE
    wire [3:0]   st_wr_en;
    wire [51:0]  st_wr_addr;
    wire [287:0] st_wr_data;
    wire [3:0]   st_rd_en;
    wire [51:0]  st_rd_addr;
    wire [287:0] st_rd_data;

    vpkt_frag_store store (
        .clk     (clk),
        .wr_en   (st_wr_en),
        .wr_addr (st_wr_addr),
        .wr_data (st_wr_data),
        .rd_en   (st_rd_en),
        .rd_addr (st_rd_addr),
        .rd_data (st_rd_data)
    );

    // UNPACKERS
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : unpack
            vpkt_unpacker #(
                .CARD (c)
            ) unpacker (
                .clk           (clk),
                .rst           (rst),
                .rd_en         (card_rd_en[c]),
                .rd_data       (card_rd_data[72*c +: 72]),
                .rd_empty      (card_rd_empty[c]),
                .card_up       (card_live[c]),
                .bank          (bank),
                .flow_enable   (flow_enable),
                .flow_card     (flow_card),
                .flow_slot     (flow_slot),
                .flush_all     (sched_down),
                .flush_valid   (flush_valid),
                .flush_mask    (flush_mask),
                .table_req     (unpack_req[c]),
                .table_addr    (unpack_addr[9*c +: 9]),
                .table_grant   (unpack_grant[c]),
                .table_data    (table_data),
                .view_flow     (view_flow[5*c +: 5]),
                .view_used     (view_used[6*c +: 6]),
                .view_wr_ptr   (view_wr_ptr[5*c +: 5]),
                .view_wait     (view_wait[c]),
                .view_record   (view_record[c]),
                .view_entry    (view_entry[c]),
                .view_restart  (view_restart[c]),
                .view_frame    (view_frame[16*c +: 16]),
                .clear_wait    (clear_wait[c]),
                .commit_valid  (commit_valid[c]),
                .commit_accept (commit_accept[c]),
                .commit_flow   (commit_flow[5*c +: 5]),
                .commit_slot   (commit_slot[5*c +: 5]),
                .commit_next   (commit_next[5*c +: 5]),
                .commit_tag    (commit_tag[32*c +: 32]),
                .commit_length (commit_length[11*c +: 11]),
                .commit_bank   (commit_bank[c]),
                .commit_addr   (commit_addr[13*c +: 13]),
                .st_wr_en      (st_wr_en[c]),
                .st_wr_addr    (st_wr_addr[13*c +: 13]),
                .st_wr_data    (st_wr_data[72*c +: 72]),
                .mon_valid     (mon_valid[c]),
                .mon_flow      (mon_flow[5*c +: 5]),
                .mon_code      (mon_code[4*c +: 4]),
                .mon_amount    (mon_amount[16*c +: 16])
            );
        end
    endgenerate

    // BUILDER
    vpkt_builder #(
        .DEC_BITS (DEC_BITS)
    ) builder (
        .clk           (clk),
        .rst           (rst),
        .flush_all     (sched_down),
        .dec_valid     (dec_valid),
        .dec_data      (dec_data),
        .dec_ready     (dec_ready),
        .table_req     (builder_req),
        .table_addr    (builder_addr),
        .table_grant   (builder_grant),
        .table_data    (table_data),
        .head_flow     (head_flow),
        .head_avail    (head_avail),
        .head_desc     (head_desc),
        .take          (take),
        .take_flow     (take_flow),
        .take_next     (take_next),
        .take_free     (take_free),
        .retire        (retire),
        .retire_flow   (retire_flow),
        .apply         (apply),
        .apply_bank    (apply_bank),
        .restart_valid (restart_valid),
        .restart_flow  (restart_flow),
        .restart_frame (restart_frame),
        .st_rd_en      (st_rd_en),
        .st_rd_addr    (st_rd_addr),
        .st_rd_data    (st_rd_data),
        .eg_valid      (eg_valid),
        .eg_data       (eg_data),
        .eg_ready      (eg_ready),
        .mon_valid     (mon_valid[4]),
        .mon_flow      (mon_flow[24:20]),
        .mon_code      (mon_code[19:16]),
        .mon_amount    (mon_amount[79:64])
    );

endmodule
