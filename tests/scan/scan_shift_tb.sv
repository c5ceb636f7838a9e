`timescale 1ns/10ps

// The chip under test; the derivative passes its own top.
`ifndef CHIP_TOP
`define CHIP_TOP lacewing
`endif

module scan_shift_tb;

    localparam int CHAINS = 9;
    localparam int SPI_CHAIN = 8;
    localparam real PERIOD = 40.0;

    // PINS
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        adc_chan = 1'b0;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_chan;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    logic        rst_n = 1'b1;
    wire         irq;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;

    `CHIP_TOP dut (
        .adc_clk(adc_clk),
        .adc_data(adc_data),
        .adc_chan(adc_chan),
        .out_clk(out_clk),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_chan(out_chan),
        .spi_sck(spi_sck),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .rst_n(rst_n),
        .irq(irq),
        .scan_mode(scan_mode),
        .scan_en(scan_en)
    );

    // FLUSH PATTERN
    // 0011 repeated, then a single one at a place of its own in every chain, so
    // that a chain one flop short or long, or two chains crossed, cannot match.
    localparam int PREFIX = 16;
    localparam int PATTERN = 48;

    function automatic logic pattern_bit(input int chain, input int index);
        if (index < 0 || index >= PATTERN) return 1'b0;
        if (index < PREFIX) return (index % 4) >= 2;
        return index == PREFIX + 4 + 3 * chain;
    endfunction

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest = 0;
    int mismatches [CHAINS];
    int compared [CHAINS];

    initial begin
        bit missing;
        missing = 1'b0;
        $timeformat(-9, 1, " ns", 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("scan: chain %0d has no length", chain);
                missing = 1'b1;
            end
            if (length[chain] > longest) longest = length[chain];
            mismatches[chain] = 0;
            compared[chain] = 0;
        end
        if (missing) begin
            $error("scan: FAIL, chain lengths missing");
            $finish;
        end
    end

    // SHIFT
    // Bit i goes in while both clocks are low in cycle i, and is expected on
    // out_data just before the rising edge of cycle i + length. That holds for
    // chains of rising-edge flops and for chains that start with falling-edge ones.
    task automatic drive_inputs(input int cycle);
        for (int chain = 0; chain < SPI_CHAIN; chain++) begin
            adc_data[chain] = pattern_bit(chain, cycle);
        end
        adc_data[11:SPI_CHAIN + 1] = '0;
        adc_data[SPI_CHAIN] = pattern_bit(SPI_CHAIN, cycle);
    endtask

    task automatic compare_outputs(input int cycle);
        logic expected;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int index;
            index = cycle - length[chain];
            if (index < 0 || index >= PATTERN) continue;
            expected = pattern_bit(chain, index);
            compared[chain]++;
            if (out_data[chain] !== expected) begin
                mismatches[chain]++;
                if (mismatches[chain] <= 4) begin
                    $display("%t: chain %0d bit %0d: out_data[%0d] = %b, want %b",
                             $time, chain, index, chain, out_data[chain], expected);
                end
            end
        end
    endtask

    initial begin
        int failed;
        int total;
        #1;
        total = longest + PATTERN + 1;
        for (int cycle = 0; cycle < total; cycle++) begin
            #(PERIOD / 20) drive_inputs(cycle);
            #(PERIOD / 2 - PERIOD / 20 - 1.0) compare_outputs(cycle);
            #1.0 adc_clk = 1'b1;
            spi_sck = 1'b1;
            #(PERIOD / 2) adc_clk = 1'b0;
            spi_sck = 1'b0;
        end

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops, %0d bits compared, %0d wrong",
                     chain, length[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != PATTERN) failed++;
        end
        $display("FIGURE scan_failed_chains %0d", failed);
        if (failed != 0) begin
            $error("scan: FAIL, %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("scan: PASS, %0d chains flushed", CHAINS);
        end
        $finish;
    end

endmodule
