`timescale 1ns / 1ps
// Clocking and pinout feasibility top: the real I/O shell with token logic in every domain.
// verilator lint_off DECLFILENAME
// File names drop the vpkt_ prefix of the module names.
module vpkt_skeleton (
    input         card0_clk,
    input         card1_clk,
    input         card2_clk,
    input         card3_clk,
    input  [2:0]  card0_lane,
    input  [2:0]  card1_lane,
    input  [2:0]  card2_lane,
    input  [2:0]  card3_lane,
    output [15:0] egress_lane,
    output [1:0]  egress_clk,
    input         bridge_pause,
    input         osc_25m,
    input         ref_10m,
    input         pps_in,
    input         spi_sclk,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        host_irq_n,
    input         board_rst_n
);

    // CLOCKS
    wire clk_core;
    wire clk_sched;
    wire clk_time;
    wire clk_egress;
    wire eclk_egress;
    wire egress_gear_rst;
    wire pll_ur_locked;
    wire pll_lr_locked;

    vpkt_clocks clocks (
        .osc_25m         (osc_25m),
        .clk_core        (clk_core),
        .clk_sched       (clk_sched),
        .clk_time        (clk_time),
        .clk_time_global (clk_time),
        .clk_egress      (clk_egress),
        .eclk_egress     (eclk_egress),
        .egress_gear_rst (egress_gear_rst),
        .pll_ur_locked   (pll_ur_locked),
        .pll_lr_locked   (pll_lr_locked)
    );

    // BOARD RESET
    // The oscillator runs before any PLL locks, so it stretches the board reset.
    reg       board_meta;
    reg       board_seen;
    reg [5:0] board_count;
    reg       board_rst;

    always @(posedge osc_25m or negedge board_rst_n)
        if (!board_rst_n) begin
            board_meta  <= 1'b0;
            board_seen  <= 1'b0;
            board_count <= 6'd0;
            board_rst   <= 1'b1;
        end else begin
            board_meta <= 1'b1;
            board_seen <= board_meta;
            if (board_seen && board_count != 6'd63)
                board_count <= board_count + 6'd1;
            board_rst <= board_count != 6'd63;
        end

    // CORE DOMAIN RESET
    wire core_hold = board_rst | ~pll_ur_locked;
    reg  core_rst_meta;
    reg  core_rst;

    always @(posedge clk_core or posedge core_hold)
        if (core_hold) begin
            core_rst_meta <= 1'b1;
            core_rst      <= 1'b1;
        end else begin
            core_rst_meta <= 1'b0;
            core_rst      <= core_rst_meta;
        end

    // CARD RECEIVERS
    wire [3:0] card_clk  = {card3_clk, card2_clk, card1_clk, card0_clk};
    wire [11:0] card_lane = {card3_lane, card2_lane, card1_lane, card0_lane};

    wire card0_sclk;
    wire card1_sclk;
    wire card2_sclk;
    wire card3_sclk;
    wire [3:0] card_sclk = {card3_sclk, card2_sclk, card1_sclk, card0_sclk};

    wire [3:0]  card_locked;
    wire [47:0] card_rx_bits;
    wire [3:0]  card_align_rst;
    wire [3:0]  card_activity;
    wire [11:0] card_delay_move;
    wire [11:0] card_delay_direction;
    wire [3:0]  card_delay_loadn;

    vpkt_card_io #(
        .CLOCK_STYLE ("CLKDIVF")
    ) card0_io (
        .clk_in          (card_clk[0]),
        .lane_in         (card_lane[2:0]),
        .sclk            (card0_sclk),
        .sclk_global     (card0_sclk),
        .locked          (card_locked[0]),
        .rx_bits         (card_rx_bits[11:0]),
        .delay_move      (card_delay_move[2:0]),
        .delay_direction (card_delay_direction[2:0]),
        .delay_loadn     (card_delay_loadn[0]),
        .align_rst       (card_align_rst[0])
    );

    vpkt_card_io #(
        .CLOCK_STYLE ("PLL"),
        .PLL_BEL     ("X1/Y4/EHXPLL_UL")
    ) card1_io (
        .clk_in          (card_clk[1]),
        .lane_in         (card_lane[5:3]),
        .sclk            (card1_sclk),
        .sclk_global     (card1_sclk),
        .locked          (card_locked[1]),
        .rx_bits         (card_rx_bits[23:12]),
        .delay_move      (card_delay_move[5:3]),
        .delay_direction (card_delay_direction[5:3]),
        .delay_loadn     (card_delay_loadn[1]),
        .align_rst       (card_align_rst[1])
    );

    vpkt_card_io #(
        .CLOCK_STYLE ("CLKDIVF"),
        .EDGE_BRIDGE (1)
    ) card2_io (
        .clk_in          (card_clk[2]),
        .lane_in         (card_lane[8:6]),
        .sclk            (card2_sclk),
        .sclk_global     (card2_sclk),
        .locked          (card_locked[2]),
        .rx_bits         (card_rx_bits[35:24]),
        .delay_move      (card_delay_move[8:6]),
        .delay_direction (card_delay_direction[8:6]),
        .delay_loadn     (card_delay_loadn[2]),
        .align_rst       (card_align_rst[2])
    );

    vpkt_card_io #(
        .CLOCK_STYLE ("PLL"),
        .PLL_BEL     ("X2/Y94/EHXPLL_LL")
    ) card3_io (
        .clk_in          (card_clk[3]),
        .lane_in         (card_lane[11:9]),
        .sclk            (card3_sclk),
        .sclk_global     (card3_sclk),
        .locked          (card_locked[3]),
        .rx_bits         (card_rx_bits[47:36]),
        .delay_move      (card_delay_move[11:9]),
        .delay_direction (card_delay_direction[11:9]),
        .delay_loadn     (card_delay_loadn[3]),
        .align_rst       (card_align_rst[3])
    );

    // CARD DOMAIN FOLDS
    // Each card folds its three lanes into a nibble and steers its delays from it.

    genvar card;
    generate
        for (card = 0; card < 4; card = card + 1) begin : cards
            wire [11:0] bits = card_rx_bits[12*card +: 12];
            reg         rst_meta;
            reg         rst;
            reg  [3:0]  fold;
            reg  [2:0]  move;
            reg  [2:0]  direction;
            reg         loadn;
            reg         activity;
            reg         align_rst;
            wire        hold = board_rst | ~card_locked[card];

            always @(posedge card_sclk[card] or posedge hold)
                if (hold) begin
                    rst_meta <= 1'b1;
                    rst      <= 1'b1;
                end else begin
                    rst_meta <= 1'b0;
                    rst      <= rst_meta;
                end

            always @(posedge card_sclk[card] or posedge rst)
                if (rst) begin
                    fold      <= 4'd0;
                    move      <= 3'd0;
                    direction <= 3'd0;
                    loadn     <= 1'b0;
                    activity  <= 1'b0;
                    align_rst <= 1'b1;
                end else begin
                    fold      <= fold ^ bits[3:0] ^ bits[7:4] ^ bits[11:8];
                    move      <= fold[2:0] & {3{fold[3]}};
                    direction <= fold[3:1];
                    loadn     <= 1'b1;
                    activity  <= ^fold;
                    align_rst <= 1'b0;
                end

            assign card_delay_move[3*card +: 3]      = move;
            assign card_delay_direction[3*card +: 3] = direction;
            assign card_delay_loadn[card]            = loadn;
            assign card_activity[card]               = activity;
            assign card_align_rst[card]              = align_rst;
        end
    endgenerate

    // EGRESS DOMAIN
    wire egress_hold = egress_gear_rst | board_rst;
    reg  egress_rst_meta;
    reg  egress_rst;

    always @(posedge clk_egress or posedge egress_hold)
        if (egress_hold) begin
            egress_rst_meta <= 1'b1;
            egress_rst      <= 1'b1;
        end else begin
            egress_rst_meta <= 1'b0;
            egress_rst      <= egress_rst_meta;
        end

    reg [3:0]  activity_meta;
    reg [3:0]  activity_sync;
    reg        pause_meta;
    reg        pause_sync;
    reg [15:0] pattern;
    reg [63:0] tx_bits;

    always @(posedge clk_egress) begin
        activity_meta <= card_activity;
        activity_sync <= activity_meta;
        pause_meta    <= bridge_pause;
        pause_sync    <= pause_meta;
    end

    always @(posedge clk_egress or posedge egress_rst)
        if (egress_rst) begin
            pattern <= 16'd0;
            tx_bits <= 64'd0;
        end else begin
            if (!pause_sync)
                pattern <= pattern + 16'd1;
            tx_bits <= {4{pattern}} ^ {16{activity_sync}};
        end

    vpkt_egress_io egress_io (
        .eclk        (eclk_egress),
        .sclk        (clk_egress),
        .rst         (egress_gear_rst),
        .tx_bits     (tx_bits),
        .egress_lane (egress_lane),
        .egress_clk  (egress_clk)
    );

    // SCHEDULER DOMAIN
    reg        sched_rst_meta;
    reg        sched_rst;
    reg [15:0] sched_count;

    always @(posedge clk_sched or posedge core_hold)
        if (core_hold) begin
            sched_rst_meta <= 1'b1;
            sched_rst      <= 1'b1;
        end else begin
            sched_rst_meta <= 1'b0;
            sched_rst      <= sched_rst_meta;
        end

    always @(posedge clk_sched or posedge sched_rst)
        if (sched_rst)
            sched_count <= 16'd0;
        else
            sched_count <= sched_count + 16'd1;

    // TIME BASE DOMAIN
    wire       time_hold = board_rst | ~pll_lr_locked;
    reg        time_rst_meta;
    reg        time_rst;
    reg  [2:0] ref_sync;
    reg  [2:0] pps_sync;
    reg  [15:0] ref_count;
    reg        second_toggle;

    always @(posedge clk_time or posedge time_hold)
        if (time_hold) begin
            time_rst_meta <= 1'b1;
            time_rst      <= 1'b1;
        end else begin
            time_rst_meta <= 1'b0;
            time_rst      <= time_rst_meta;
        end

    always @(posedge clk_time or posedge time_rst)
        if (time_rst) begin
            ref_sync      <= 3'd0;
            pps_sync      <= 3'd0;
            ref_count     <= 16'd0;
            second_toggle <= 1'b0;
        end else begin
            ref_sync <= {ref_sync[1:0], ref_10m};
            pps_sync <= {pps_sync[1:0], pps_in};
            if (ref_sync[2:1] == 2'b01)
                ref_count <= ref_count + 16'd1;
            if (pps_sync[2:1] == 2'b01)
                second_toggle <= ~second_toggle ^ ref_count[15];
        end

    // SPI DOMAIN
    reg [7:0] spi_shift;

    always @(posedge spi_sclk or posedge spi_cs_n)
        if (spi_cs_n)
            spi_shift <= 8'd0;
        else
            spi_shift <= {spi_shift[6:0], spi_mosi};

    assign spi_miso = spi_shift[7];

    // CORE DOMAIN
    reg [2:0]  sched_meta;
    reg [2:0]  sched_sync;
    reg [23:0] core_count;
    reg        irq_n;

    always @(posedge clk_core) begin
        sched_meta <= {spi_shift[7], second_toggle, sched_count[15]};
        sched_sync <= sched_meta;
    end

    always @(posedge clk_core or posedge core_rst)
        if (core_rst) begin
            core_count <= 24'd0;
            irq_n      <= 1'b1;
        end else begin
            core_count <= core_count + 24'd1;
            irq_n      <= ~(^sched_sync ^ core_count[23]);
        end

    assign host_irq_n = irq_n;

endmodule
