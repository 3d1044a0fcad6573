// DFFASRHQNx1 model for Verilator

// The kit's table-based model of this flop updates without the nonblocking
// order of a flip-flop under Verilator, so a chain of two releases one edge early.
// List this file ahead of the kit's sequential cells, which then go in with -v.
// SETN wins over RESETN, as in the kit's model.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);

    output reg QN;
    input      D;
    input      RESETN;
    input      SETN;
    input      CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN) begin
            QN <= 1'b0;
        end else if (!RESETN) begin
            QN <= 1'b1;
        end else begin
            QN <= ~D;
        end
    end

endmodule
