// Formal values that the SystemVerilog reader has no function for

// High in the first step of a trace
module rqc_first_step (
    output wire active
);

    assign active = $initstate;

endmodule

// One byte, free at the start and held for the whole trace
module rqc_free_constant (
    output wire [7:0] value
);

    assign value = $anyconst;

endmodule
