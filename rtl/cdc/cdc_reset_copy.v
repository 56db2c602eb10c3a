// A further copy of a reset synchronizer's last stage, for logic far from the synchronizer.
module cdc_reset_copy (
    input  wire clk,
    input  wire arst_in,        // the synchronizer's asynchronous input
    input  wire rst_next,       // the synchronizer's stage before its output
    output wire rst_out
);

    // The copy is set with the synchronizer and takes the same stage as data, so it is
    // released on the same edge as the synchronizer's own output. Setting it from that
    // output instead would release it a cycle later. keep on the register and on its
    // process stops synthesis merging the copies, which are identical by design.
    (* keep *) reg copy;

    (* keep *)
    always @(posedge clk or posedge arst_in) begin
        if (arst_in)
            copy <= 1'b1;
        else
            copy <= rst_next;
    end

    assign rst_out = copy;

endmodule
