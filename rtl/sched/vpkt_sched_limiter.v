// Receiver burst limiter: GCRA state, receiver table and per-flow conformance.
module vpkt_sched_limiter #(
    parameter WINDOW = 20           // bits of the conformance compare
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [9:1]       at_phase,       // slot phases 1 to 9, one-hot
    input  wire             init,           // load every TAT with link time this slot
    input  wire [31:0]      x,              // start - pause total, from phase 1
    input  wire [31:0]      link_time,
    input  wire [5:0]       scrub,          // receiver raised to link time this slot
    input  wire             sweep,          // link time runs, so the scrub is made
    input  wire             bank,           // increments of this slot
    input  wire             tau_bank,       // tolerances of the next slot
    input  wire [63:0]      charged,        // receivers charged by the previous slot

    input  wire             rx_we,
    input  wire [5:0]       rx_addr,
    input  wire [31:0]      rx_wdata,

    input  wire             mask_we,
    input  wire [4:0]       mask_flow,
    input  wire [63:0]      mask_wdata,
    input  wire             mask_swap,

    input  wire [2:0]       tol_group,      // read port for the commit check, phases 11 to 2
    output wire [127:0]     tol_data,

    output reg  [31:0]      blocked         // registered at the end of phase 3
);

    // RECEIVER TABLE
    // Eight lanes, receiver r = 8 g + l in lane l at entry {bank, g}. Increments and
    // tolerances sit in separate memories because one slot reads the increments of
    // its own bank and the tolerances of the next slot, which differ at a commit.
    // The pass runs in phases 3 to 10. Its decode is registered a cycle ahead, because
    // it drives the address of every lane's memories.
    reg        pass_phase;
    reg  [2:0] pass_group;
    wire [3:0] inc_addr   = {bank, pass_group};
    wire [3:0] tau_addr   = pass_phase ? {tau_bank, pass_group} : {~bank, tol_group};
    wire [3:0] rx_waddr   = {~bank, rx_addr[5:3]};

    // PASS A STAGE REGISTERS
    reg        a_valid, b_valid;
    reg  [2:0] a_group, b_group;
    reg        a_scrub [0:7];
    reg [31:0] a_tat   [0:7];
    reg [15:0] a_inc   [0:7];
    reg [15:0] a_tau   [0:7];
    reg [31:0] b_tat   [0:7];
    reg [31:0] b_max   [0:7];
    reg [15:0] b_inc   [0:7];
    reg [15:0] b_tau   [0:7];

    reg [WINDOW-1:0] y_plain   [0:63];  // TAT - tau
    reg [WINDOW-1:0] y_charged [0:63];  // TAT - tau had the receiver been charged

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_lane
            wire [2:0] lane = l;
            reg [15:0] inc_mem [0:15];
            reg [15:0] tau_mem [0:15];
            reg [31:0] tat_mem [0:7];
            reg [31:0] tatc_mem [0:7];

            integer entry;
            initial begin
                for (entry = 0; entry < 16; entry = entry + 1) begin
                    inc_mem[entry] = 16'd0;
                    tau_mem[entry] = 16'd0;
                end
                for (entry = 0; entry < 8; entry = entry + 1) begin
                    tat_mem[entry]  = 32'd0;
                    tatc_mem[entry] = 32'd0;
                end
            end

            always @(posedge clk)
                if (rx_we && rx_addr[2:0] == lane) begin
                    inc_mem[rx_waddr] <= rx_wdata[15:0];
                    tau_mem[rx_waddr] <= rx_wdata[31:16];
                end

            assign tol_data[16*l +: 16] = tau_mem[tau_addr];

            // STAGE A: resolve the previous charge
            wire [5:0]  receiver = {pass_group, lane};
            wire [31:0] tat_old  = tat_mem[pass_group];
            wire [31:0] tat_res  = init ? link_time : charged[receiver] ? tatc_mem[pass_group] : tat_old;

            always @(posedge clk) begin
                a_tat[l]   <= tat_res;
                a_inc[l]   <= inc_mem[inc_addr];
                a_tau[l]   <= tau_mem[tau_addr];
                a_scrub[l] <= sweep && receiver == scrub;
            end

            // STAGE B: scrub, and the charge candidate max(TAT, x)
            wire [31:0] tat_kept = a_scrub[l] && earlier(a_tat[l], link_time) ? link_time : a_tat[l];
            wire [31:0] tat_max  = earlier(a_tat[l], x) ? x : a_tat[l];

            always @(posedge clk) begin
                if (a_valid)
                    tat_mem[a_group] <= tat_kept;
                b_tat[l] <= tat_kept;
                b_max[l] <= tat_max;
                b_inc[l] <= a_inc[l];
                b_tau[l] <= a_tau[l];
            end

            // STAGE C: charged TAT and both thresholds
            wire [31:0]       tat_charged = b_max[l] + {16'd0, b_inc[l]};
            wire [WINDOW-1:0] plain_limit = b_tat[l][WINDOW-1:0] - {{(WINDOW-16){1'b0}}, b_tau[l]};
            wire [WINDOW-1:0] charged_limit = tat_charged[WINDOW-1:0] - {{(WINDOW-16){1'b0}}, b_tau[l]};

            always @(posedge clk)
                if (b_valid) begin
                    tatc_mem[b_group] <= tat_charged;
                    y_plain[{b_group, lane}]   <= plain_limit;
                    y_charged[{b_group, lane}] <= charged_limit;
                end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            pass_phase <= 1'b0;
            pass_group <= 3'd0;
        end else begin
            pass_phase <= |at_phase[9:2];
            pass_group <= {|at_phase[9:6], |{at_phase[9:8], at_phase[5:4]},
                           |{at_phase[9], at_phase[7], at_phase[5], at_phase[3]}};
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            a_group <= 3'd0;
            b_group <= 3'd0;
        end else begin
            a_valid <= pass_phase;
            b_valid <= a_valid;
            a_group <= pass_group;
            b_group <= a_group;
        end

    // PASS B: every receiver against this slot's x, phase 1
    reg [63:0] conform;
    integer r, quarter, flow_reset, flow_blocked;
    always @(posedge clk)
        if (at_phase[1])
            for (r = 0; r < 64; r = r + 1)
                conform[r] <= ~diff_sign(x[WINDOW-1:0], charged[r] ? y_charged[r] : y_plain[r]);

    // FLOW MASKS
    reg [63:0] mask_active [0:31];
    reg [63:0] mask_next   [0:31];

    always @(posedge clk or posedge rst)
        if (rst) begin
            for (flow_reset = 0; flow_reset < 32; flow_reset = flow_reset + 1) begin
                mask_active[flow_reset] <= 64'd0;
                mask_next[flow_reset]   <= 64'd0;
            end
        end else begin
            for (flow_reset = 0; flow_reset < 32; flow_reset = flow_reset + 1) begin
                if (mask_we && mask_flow == flow_reset[4:0])
                    mask_next[flow_reset] <= mask_wdata;
                if (mask_swap)
                    mask_active[flow_reset] <= mask_next[flow_reset];
            end
        end

    // BLOCKED FLOWS: quarters of the receivers at phase 2, the flow at phase 3
    reg [127:0] blocked_part;
    always @(posedge clk) begin
        if (at_phase[2])
            for (flow_blocked = 0; flow_blocked < 32; flow_blocked = flow_blocked + 1)
                for (quarter = 0; quarter < 4; quarter = quarter + 1)
                    blocked_part[4*flow_blocked + quarter] <=
                        |(mask_active[flow_blocked][16*quarter +: 16] & ~conform[16*quarter +: 16]);
        if (at_phase[3])
            for (flow_blocked = 0; flow_blocked < 32; flow_blocked = flow_blocked + 1)
                blocked[flow_blocked] <= |blocked_part[4*flow_blocked +: 4];
    end

    // Serial comparisons, only the sign of the difference is used
    // verilator lint_off UNUSEDSIGNAL
    function diff_sign;
        input [WINDOW-1:0] a;
        input [WINDOW-1:0] b;
        reg   [WINDOW-1:0] d;
        begin
            d = a - b;
            diff_sign = d[WINDOW-1];
        end
    endfunction

    function earlier;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] d;
        begin
            d = a - b;
            earlier = d[31];
        end
    endfunction
    // verilator lint_on UNUSEDSIGNAL

endmodule
