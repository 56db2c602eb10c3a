// Reset synchronizer with asynchronous assertion and synchronous release.
module cdc_reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire arst_in,
    output wire rst_out
);

    reg [STAGES-1:0] sync_stage;

    // keep on the process, not the register, is what stops synthesis merging two
    // synchronizers of the same reset into one far from either user.
    (* keep *)
    always @(posedge clk or posedge arst_in) begin
        if (arst_in)
            sync_stage <= {STAGES{1'b1}};
        else
            sync_stage <= {sync_stage[STAGES-2:0], 1'b0};
    end

    assign rst_out = sync_stage[STAGES-1];

endmodule

// OR of two resets for one synchronizer, kept as a gate of its own.
/* verilator lint_off DECLFILENAME */
module cdc_reset_join (
    input  wire a,
    input  wire b,
    output wire y
);

`ifdef VPKT_KEEP_GATES
    // scripts/synth.sh keeps the gate, because synthesis merges both sides' ORs into one
    // gate next to one synchronizer. The equivalence checks read the plain OR.
    (* keep *) LUT4 #(.INIT(16'hEEEE)) gate (.A(a), .B(b), .C(1'b0), .D(1'b0), .Z(y));
`else
    assign y = a | b;
`endif

endmodule
/* verilator lint_on DECLFILENAME */
