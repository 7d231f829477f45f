// Simulation model of the kit's inverter for the project's own RTL runs.
module INVx1_ASAP7_75t_R (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule
