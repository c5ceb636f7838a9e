`timescale 1ns/1ps

`ifndef LACEWING_TOP
`define LACEWING_TOP lacewing
`endif
`ifndef LACEWING_BANDS
`define LACEWING_BANDS 4
`endif

module lacewing_regs_tb;

    // PINS
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        adc_chan = 1'b0;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_chan;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b0;     // the SPI side resets on the falling edge of rst_n only
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    logic        rst_n = 1'b1;
    wire         irq;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;

    `LACEWING_TOP dut (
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

    // MAP AND CONSTANTS
    localparam int BANDS = `LACEWING_BANDS;
    localparam int WRITABLE = 4 + 3 * BANDS;   // IRQ_ENABLE, NCO_FREQ_A, NCO_FREQ_B, LOOP_CTRL and three per band
    localparam int CORE_RELEASE_EDGES = 4;

    localparam logic [14:0] ID = 15'h000;
    localparam logic [14:0] CONTROL = 15'h001;
    localparam logic [14:0] STATUS = 15'h002;
    localparam logic [14:0] IRQ_ENABLE = 15'h004;
    localparam logic [14:0] NCO_FREQ_A = 15'h008;

    localparam logic [31:0] ID_VALUE = 32'h4C57_0100 | 32'(BANDS);
    localparam logic [31:0] SCALE_RESET = 32'h0011_2AA0;
    localparam logic [31:0] BAND_BITS = 32'((1 << BANDS) - 1);
    localparam logic [31:0] IRQ_BITS = 32'h8000_0000 | (BAND_BITS * 32'h0101_0101);

    // CHECKS
    int checks = 0;
    int errors = 0;

    function automatic void check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 40)
                $display("%0t ERROR %s", $time, what);
        end
    endfunction

    task automatic finish_run();
        check(miso_errors == 0, $sformatf("spi_miso high %0d times outside read data", miso_errors));
        $display("run registers: %0d bands, %0d checks, %0d errors, %0d edges", BANDS, checks, errors, cycle);
        if (errors == 0 && checks == 4 * WRITABLE + 6)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // CLOCK
    real    period_ns = 10.0;
    longint cycle = 0;          // index of the last adc_clk rising edge

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            adc_clk = ~adc_clk;
        end
    end

    always @(posedge adc_clk)
        cycle = cycle + 1;

    task automatic wait_cycles(input longint count);
        repeat (count) @(negedge adc_clk);
    endtask

    // WATCHDOG
    initial begin
        forever begin
            @(negedge adc_clk);
            if (cycle > 64'd200_000) begin
                $display("ERROR watchdog expired at edge %0d", cycle);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // ADC BUS
    // Zero words with the channel alternating, changed three eighths of a period after each edge.
    always @(posedge adc_clk) begin
        #(period_ns * 0.375);
        adc_chan = ~adc_chan;
    end

    // SPI HOST
    // Mode 0 at 25 MHz. MOSI changes 8 ns after a falling edge, and MISO is sampled just before the
    // rising edge. Frames open at a varying phase against adc_clk, because the clocks are unrelated.
    localparam real SCK_HALF_NS = 20.0;
    localparam real MOSI_DELAY_NS = 8.0;

    int unsigned phase_state = 32'h2545_F491;
    int          miso_errors = 0;
    logic [31:0] spi_rx[$];

    task automatic spi_open();
        phase_state = phase_state ^ (phase_state << 13);
        phase_state = phase_state ^ (phase_state >> 17);
        phase_state = phase_state ^ (phase_state << 5);
        @(negedge adc_clk);
        #(0.25 + (phase_state % 89) * 0.041);
        spi_cs_n = 1'b0;
    endtask

    task automatic spi_close();
        #(SCK_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCK_HALF_NS);
    endtask

    task automatic spi_shift(input int count, input logic [31:0] value, input bit quiet_miso,
                             output logic [31:0] captured);
        captured = 32'd0;
        for (int i = count - 1; i >= 0; i--) begin
            #(MOSI_DELAY_NS);
            spi_mosi = value[i];
            #(SCK_HALF_NS - MOSI_DELAY_NS);
            if (quiet_miso && spi_miso !== 1'b0)
                miso_errors++;
            captured = {captured[30:0], spi_miso === 1'b1};
            spi_sck = 1'b1;
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
        end
    endtask

    task automatic reg_write(input logic [14:0] address, input logic [31:0] value);
        logic [31:0] ignored;
        spi_open();
        spi_shift(16, {17'd0, address}, 1'b1, ignored);
        spi_shift(32, value, 1'b1, ignored);
        spi_close();
    endtask

    task automatic reg_read(input logic [14:0] address, output logic [31:0] value);
        logic [31:0] ignored;
        spi_open();
        spi_shift(16, {16'd1, address}, 1'b1, ignored);
        spi_shift(16, 32'd0, 1'b1, ignored);
        spi_shift(32, 32'd0, 1'b0, value);
        spi_close();
    endtask

    task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, value,
                                            address, expected));
    endtask

    // RESETS
    task automatic pad_reset_assert();
        @(negedge adc_clk);
        #(period_ns * 0.13);
        rst_n = 1'b0;
        #(1.0);
        spi_cs_n = 1'b1;
        wait_cycles(8);
    endtask

    // The core reset register can power up low, and a first pad reset would then give the core reset no
    // falling edge. The bench lets the core out once, resets it again and judges only after that.
    task automatic power_up_reset();
        pad_reset_assert();
        rst_n = 1'b1;
        wait_cycles(CORE_RELEASE_EDGES + 2);
        pad_reset_assert();
        rst_n = 1'b1;
        #(20.0);
        wait_cycles(10);
    endtask

    // WRITABLE CORE REGISTERS
    logic [14:0] address[WRITABLE];
    logic [31:0] bits[WRITABLE];        // bits that the register keeps
    logic [31:0] reset_value[WRITABLE];
    string       name[WRITABLE];

    task automatic build_map();
        address[0] = IRQ_ENABLE;
        bits[0] = IRQ_BITS;
        name[0] = "IRQ_ENABLE";
        for (int i = 1; i < 4; i++) begin
            address[i] = NCO_FREQ_A + 15'(i - 1);
            bits[i] = 32'hFFFF_FFFF;
        end
        name[1] = "NCO_FREQ_A";
        name[2] = "NCO_FREQ_B";
        name[3] = "LOOP_CTRL";
        for (int b = 0; b < BANDS; b++) begin
            address[4 + 3 * b] = 15'h010 + 15'(4 * b);
            bits[4 + 3 * b] = 32'h0000_0001;   // HOLD alone, so that no START or RESTART goes out
            name[4 + 3 * b] = $sformatf("BAND_CTRL of band %0d", b);
            address[5 + 3 * b] = 15'h011 + 15'(4 * b);
            bits[5 + 3 * b] = 32'h0000_FFFF;
            name[5 + 3 * b] = $sformatf("BAND_TARGET of band %0d", b);
            address[6 + 3 * b] = 15'h012 + 15'(4 * b);
            bits[6 + 3 * b] = 32'hFFFF_FFFF;
            name[6 + 3 * b] = $sformatf("BAND_SCALE of band %0d", b);
        end
        for (int i = 0; i < WRITABLE; i++)
            reset_value[i] = (i >= 4 && (i - 4) % 3 == 2) ? SCALE_RESET : 32'd0;
    endtask

    task automatic expect_reset_values(input string when);
        for (int i = 0; i < WRITABLE; i++)
            expect_reg(address[i], reset_value[i], $sformatf("%s %s", name[i], when));
    endtask

    // KEPT OVER WRITES TO THE OTHERS
    // Pass 0 writes every register in map order and pass 1 in reverse order with the words complemented.
    // A write enable stuck high leaves its register with the last word of the pass, and the words are
    // chosen so that every register differs from the last word of one pass in its own bits.
    int unsigned word_state = 32'h1F12_3BB5;
    logic [31:0] word[WRITABLE];

    function automatic logic [31:0] pass_word(input int pass, input int i);
        return (pass == 0) ? word[i] & bits[i] : ~word[i] & bits[i];
    endfunction

    function automatic bit separated();
        int last;
        bit seen;
        for (int i = 0; i < WRITABLE; i++) begin
            seen = 1'b0;
            for (int pass = 0; pass < 2; pass++) begin
                last = (pass == 0) ? WRITABLE - 1 : 0;
                if (last != i && ((pass_word(pass, last) ^ pass_word(pass, i)) & bits[i]) != 0)
                    seen = 1'b1;
            end
            if (!seen)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic draw_words();
        int tries;
        tries = 0;
        do begin
            for (int i = 0; i < WRITABLE; i++) begin
                word_state = word_state ^ (word_state << 13);
                word_state = word_state ^ (word_state >> 17);
                word_state = word_state ^ (word_state << 5);
                word[i] = word_state;
            end
            tries++;
        end while (!separated() && tries < 100);
        check(separated(), "no set of words separates every register within 100 draws");
    endtask

    task automatic check_kept();
        int i;
        for (int pass = 0; pass < 2; pass++) begin
            for (int step = 0; step < WRITABLE; step++) begin
                i = (pass == 0) ? step : WRITABLE - 1 - step;
                reg_write(address[i], pass_word(pass, i));
            end
            for (int j = 0; j < WRITABLE; j++)
                expect_reg(address[j], pass_word(pass, j),
                           $sformatf("%s kept over writes to the others, pass %0d", name[j], pass));
        end
    endtask

    // RUN
    initial begin
        int unsigned seed;

        if ($value$plusargs("seed=%d", seed)) begin
            phase_state = phase_state ^ (seed * 32'h9E37_79B9);
            word_state = word_state ^ (seed * 32'h85EB_CA6B);
        end
        $display("%0t run registers, adc_clk period %0.3f ns", $time, period_ns);
        build_map();
        draw_words();
        power_up_reset();

        expect_reg(ID, ID_VALUE, "ID");
        expect_reset_values("after the pad reset");
        check_kept();
        expect_reg(STATUS, 32'd0, "STATUS after the register passes");

        // core reset, then the first access after it
        reg_write(CONTROL, 32'h1);
        expect_reg(STATUS, 32'h1, "STATUS with CORE_RESET set");
        reg_write(CONTROL, 32'h0);
        expect_reset_values("after a core reset");
        expect_reg(STATUS, 32'd0, "STATUS after the core reset");

        finish_run();
    end

endmodule
