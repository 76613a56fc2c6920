// fillers and taps have no function and no Liberty view, so the gate-level
// simulations of the final netlist take them as empty cells

module FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module TAPCELL_ASAP7_75t_L;
endmodule
