`timescale 1ns/10ps

// The chip under test; the derivative passes its own top.
`ifndef CHIP_TOP
`define CHIP_TOP lacewing
`endif

module xprop_tb;

    // PINS
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        adc_chan = 1'b0;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_chan;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b0;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    logic        rst_n = 1'b1;
    wire         irq;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;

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

    // CLOCK AND ADC WORDS
    localparam real ADC_HALF_PERIOD = 5.0;
    localparam real SCK_HALF_PERIOD = 20.0;

    int unsigned cycles = 600;
    int unsigned reset_cycles = 20;
    logic [15:0] noise = 16'hACE1;

    always #(ADC_HALF_PERIOD) adc_clk = ~adc_clk;

    // The bus carries channel A after even edges and B after odd ones, 2 ns after the edge.
    always @(posedge adc_clk) begin
        noise <= {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
        adc_data <= #2 noise[11:0];
        adc_chan <= #2 ~adc_chan;
    end

    // CONTROL OUTPUT CHECKS
    bit          checking = 1'b0;
    int unsigned samples = 0;
    int unsigned unknown = 0;
    int unsigned miso_samples = 0;
    int unsigned valid_samples = 0;
    int unsigned clock_high_samples = 0;

    task automatic sample_controls();
        string bad;
        bad = "";
        if ($isunknown(out_valid)) bad = {bad, $sformatf(" out_valid=%b", out_valid)};
        if ($isunknown(out_chan)) bad = {bad, $sformatf(" out_chan=%b", out_chan)};
        if ($isunknown(irq)) bad = {bad, $sformatf(" irq=%b", irq)};
        if ($isunknown(out_clk)) bad = {bad, $sformatf(" out_clk=%b", out_clk)};
        if (spi_cs_n === 1'b1) begin
            miso_samples++;
            if ($isunknown(spi_miso)) bad = {bad, $sformatf(" spi_miso=%b", spi_miso)};
        end
        samples++;
        if (out_valid === 1'b1) valid_samples++;
        if (out_clk === 1'b1) clock_high_samples++;
        if (bad != "") begin
            unknown++;
            if (unknown <= 20) $display("%t: unknown control output:%s", $time, bad);
        end
    endtask

    // Sampled 1 ns before each edge of adc_clk, where every output has settled.
    always @(adc_clk) begin
        if (checking) begin
            #(ADC_HALF_PERIOD - 1.0);
            sample_controls();
        end
    end

    // HOST FRAME
    task automatic sck_edges(input int count, input logic [63:0] bits);
        for (int i = count - 1; i >= 0; i--) begin
            spi_mosi = bits[i];
            #(SCK_HALF_PERIOD) spi_sck = 1'b1;
            #(SCK_HALF_PERIOD) spi_sck = 1'b0;
        end
    endtask

    // RESET AND RUN
    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        $timeformat(-9, 1, " ns", 0);

        // The SPI registers see a falling edge of their resets only if both start high.
        #1 rst_n = 1'b0;
        #1 spi_cs_n = 1'b1;
        repeat (reset_cycles) @(posedge adc_clk);
        #3 rst_n = 1'b1;
        checking = 1'b1;

        repeat (cycles / 3) @(posedge adc_clk);

        // A read of address 0 with its dummy field and one word, then idle.
        #1 spi_cs_n = 1'b0;
        #(SCK_HALF_PERIOD);
        sck_edges(64, 64'h8000_0000_0000_0000);
        #(SCK_HALF_PERIOD) spi_cs_n = 1'b1;

        repeat (cycles / 3) @(posedge adc_clk);
        checking = 1'b0;

        $display("xprop: %0d samples, %0d with spi_cs_n high, %0d with out_valid high, %0d with an unknown control output",
                 samples, miso_samples, valid_samples, unknown);
        $display("FIGURE xprop_unknown_samples %0d", unknown);
        // A run that never leaves reset would show no stream sample.
        if (unknown != 0) begin
            $error("xprop: FAIL, control outputs unknown after reset");
        end else if (samples < 2 * cycles / 3 || miso_samples == 0 || clock_high_samples == 0 || valid_samples == 0) begin
            $error("xprop: FAIL, too few samples, or no forwarded clock or stream");
        end else begin
            $display("xprop: PASS");
        end
        $finish;
    end

endmodule
