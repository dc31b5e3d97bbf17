`timescale 1ns/1ps
// Kit scan flops and lockup latches with an output delay for the scan shift run.

// The netlist has no delays, so a clock that passes through more buffers than the shift path would capture
// data launched on the same edge. A 100 ps output delay on every chain element keeps each capture ahead of
// the new data, whatever the depth of the clock tree.
`define SCAN_CELL(name, model) \
module name (QN, D, SE, SI, CLK); \
    output QN; \
    input D, SE, SI, CLK; \
    wire launched; \
    model kit_cell (.QN(launched), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.1 QN = launched; \
endmodule

`define LOCKUP_CELL(name, model) \
module name (Q, D, CLK); \
    output Q; \
    input D, CLK; \
    wire held; \
    model kit_cell (.Q(held), .D(D), .CLK(CLK)); \
    assign #0.1 Q = held; \
endmodule

`SCAN_CELL(scan_sim_SDFHx1, SDFHx1_ASAP7_75t_R)
`SCAN_CELL(scan_sim_SDFHx2, SDFHx2_ASAP7_75t_R)
`SCAN_CELL(scan_sim_SDFHx3, SDFHx3_ASAP7_75t_R)
`SCAN_CELL(scan_sim_SDFHx4, SDFHx4_ASAP7_75t_R)
`LOCKUP_CELL(scan_sim_DLLx1, DLLx1_ASAP7_75t_R)
`LOCKUP_CELL(scan_sim_DLLx2, DLLx2_ASAP7_75t_R)
`LOCKUP_CELL(scan_sim_DLLx3, DLLx3_ASAP7_75t_R)
