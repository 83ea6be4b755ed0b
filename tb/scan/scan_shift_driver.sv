// Shift clock, scan inputs from stimulus.txt and scan outputs to response.txt
`timescale 1ns/1ps
module scan_shift_driver #(
    parameter int Width = 4,
    parameter int Cycles = 16
) (
    output logic             clock,
    output logic [Width-1:0] scan_in,
    input  logic [Width-1:0] scan_out
);

    logic [Width-1:0] stimulus [Cycles];
    int response;

    // 100 MHz shift clock, rising edges at 5 ns + 10 ns * cycle
    initial begin
        clock = 1'b0;
        forever #5 clock = ~clock;
    end

    // Inputs change 4 ns before each rising edge and outputs are read 1 ns
    // before it, so the word read in cycle k is the one shifted out at k - 1.
    initial begin
        $readmemb("stimulus.txt", stimulus);
        response = $fopen("response.txt", "w");
        scan_in = '0;
        #1;
        for (int cycle = 0; cycle < Cycles; cycle++) begin
            scan_in = stimulus[cycle];
            #3;
            $fwrite(response, "%b\n", scan_out);
            #7;
        end
        $fclose(response);
        $finish;
    end

endmodule
