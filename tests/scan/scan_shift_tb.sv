// Shift-mode testbench that flushes every scan chain of the mesh_bridge netlist twice.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 1 << 16;
    localparam real PERIOD = 10.0;

    logic              clk = 1'b0;
    logic              reg_clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              reg_rst_n = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) reg_clk = ~reg_clk;

    mesh_bridge dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // CHAIN TABLE
    int length [CHAINS];        // flops, 0 when the chain file lacks the chain
    int inversions [CHAINS];    // inverting stages from scan_in to scan_out
    bit structure_ok [CHAINS];  // netlist path agrees with the chain file

    task automatic read_table();
        string path;
        int    fd;
        int    chain;
        int    chain_length;
        int    chain_inversions;
        int    chain_ok;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan_shift: no +chains= table");
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $fatal(1, "scan_shift: cannot open %s", path);
        end
        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
        end
        while ($fscanf(fd, "%d %d %d %d\n", chain, chain_length, chain_inversions, chain_ok) == 4) begin
            if (chain < 0 || chain >= CHAINS) begin
                $fatal(1, "scan_shift: chain %0d in %s has no scan port", chain, path);
            end
            length[chain] = chain_length;
            inversions[chain] = chain_inversions;
            structure_ok[chain] = chain_ok != 0;
        end
        $fclose(fd);
    endtask

    // STREAMS
    logic [CHAINS-1:0] stimulus [MAX_CYCLES];
    logic [CHAINS-1:0] observed [MAX_CYCLES];
    logic [CHAINS-1:0] reference [MAX_CYCLES];
    bit                have_reference;
    int                cycles;

    // Returns twice the delay that a chain's output fits, plus one for odd inversions, or -1.
    function automatic int fitted_chain(int c);
        int   fit;
        bit   fits;
        logic output_bit;
        logic expected_bit;

        fit = -1;
        for (int candidate = 2; candidate + 64 <= 2 * cycles && fit < 0; candidate++) begin
            fits = 1'b1;
            for (int k = candidate / 2; k < cycles && fits; k++) begin
                output_bit = observed[k][c];
                expected_bit = stimulus[k - candidate / 2][c] ^ candidate[0];
                fits = output_bit === expected_bit;
            end
            if (fits) begin
                fit = candidate;
            end
        end
        return fit;
    endfunction

    initial begin
        longint unsigned state;
        int              longest;
        int              passed;
        int              failed;
        int              fd;
        string           path;

        read_table();
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            longest = length[c] > longest ? length[c] : longest;
        end
        if (longest == 0) begin
            $fatal(1, "scan_shift: the chain table holds no chain");
        end
        cycles = 2 * longest + 8;
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "scan_shift: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
        end

        // PATTERN
        state = 64'h9e37_79b9_7f4a_7c15;
        for (int k = 0; k < cycles; k++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            stimulus[k] = state[CHAINS-1:0];
        end

        // RESET
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // SHIFT
        // scan_out is sampled before scan_in changes, both on the falling edge, so the bit driven
        // at edge k comes out at edge k + length.
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            observed[k] = scan_out;
            scan_in = stimulus[k];
        end

        // STREAM FILES
        // A two-state simulator gives every unknown a fixed value. The driver runs the bench with
        // all unknowns at 0 and then at 1, and a bit that differs from the first run's stream
        // counts as unknown.
        if ($value$plusargs("observed=%s", path)) begin
            fd = $fopen(path, "w");
            for (int k = 0; k < cycles; k++) begin
                $fwrite(fd, "%h\n", observed[k]);
            end
            $fclose(fd);
        end
        have_reference = $value$plusargs("reference=%s", path);
        if (have_reference) begin
            $readmemh(path, reference, 0, cycles - 1);
        end

        // COMPARE
        passed = 0;
        failed = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int    errors;
            int    unknown;
            int    fit;
            bit    parity;
            logic  output_bit;
            logic  expected_bit;
            string problem;

            errors = 0;
            unknown = 0;
            problem = "";
            if (length[c] < 0) begin
                problem = "not in the chain table";
            end else if (length[c] == 0) begin
                problem = "missing from the chain file";
            end else begin
                parity = inversions[c][0];
                for (int k = length[c]; k < cycles; k++) begin
                    output_bit = observed[k][c];
                    expected_bit = stimulus[k - length[c]][c] ^ parity;
                    if ($isunknown(output_bit) || (have_reference && output_bit !== reference[k][c])) begin
                        unknown++;
                    end else if (output_bit !== expected_bit) begin
                        errors++;
                    end
                end
                if (unknown > 0) begin
                    problem = $sformatf("%0d unknown bits of %0d", unknown, cycles - length[c]);
                end else if (errors > 0) begin
                    fit = fitted_chain(c);
                    problem = $sformatf("%0d wrong bits of %0d", errors, cycles - length[c]);
                    if (fit < 0) begin
                        problem = {problem, ", the output fits no chain"};
                    end else begin
                        problem = {problem, $sformatf(", the output fits %0d flops with %0s inversions", fit / 2, fit % 2 ? "odd" : "even")};
                    end
                end else if (!structure_ok[c]) begin
                    problem = "the netlist path disagrees with the chain file";
                end
            end

            if (problem == "") begin
                passed++;
                $display("chain %2d: PASS, %0d flops, %0d inversions, %0d bits compared", c, length[c], inversions[c], cycles - length[c]);
            end else begin
                failed++;
                $display("chain %2d: FAIL, %0s", c, problem);
            end
        end

        $display("scan_shift: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
