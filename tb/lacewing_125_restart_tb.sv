`timescale 1ns/1ps

module lacewing_125_restart_tb;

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

    lacewing dut (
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
    localparam int INTERVAL = 16384;
    localparam int HALF_INTERVAL = 8192;
    localparam int CORE_RELEASE_EDGES = 4;     // edge 0 follows the third edge after rst_n rises

    // A held band's host start runs at offset 8,192 and reports done 6,135 cycles later. The irq
    // edge is seen on the falling edge two cycles after that, and the offset counter reads 1 after edge 0.
    localparam int HELD_DONE_OFFSET = 14328;

    localparam int BAND = 3;
    localparam int BINS = 64;                  // bins given a correction and compared
    localparam int TARGET = 2;

    localparam logic [14:0] ID = 15'h000;
    localparam logic [14:0] STATUS = 15'h002;
    localparam logic [14:0] IRQ_STATUS = 15'h003;
    localparam logic [14:0] IRQ_ENABLE = 15'h004;
    localparam logic [14:0] BAND_CTRL = 15'h010 + 15'(4 * BAND);
    localparam logic [14:0] BAND_TARGET = 15'h011 + 15'(4 * BAND);
    localparam logic [14:0] BAND_SCALE = 15'h012 + 15'(4 * BAND);
    localparam logic [14:0] BAND_STATUS = 15'h013 + 15'(4 * BAND);
    localparam logic [14:0] FRAME_BASE = 15'h1000 + 15'(1024 * BAND);
    localparam logic [14:0] ACCUM_BASE = 15'h2000 + 15'(1024 * BAND);
    localparam logic [14:0] WINDOW_BASE = 15'h3000;

    localparam logic [31:0] ID_VALUE = 32'h4C57_0104;
    localparam logic [31:0] SCALE_RESET = 32'h0011_2AA0;
    localparam logic [31:0] HOLD = 32'h1;
    localparam logic [31:0] START = 32'h2;
    localparam logic [31:0] RESTART = 32'h4;
    localparam logic [31:0] TRANSFORM_DONE = 32'h1 << BAND;
    localparam logic [31:0] AVERAGE_DONE = 32'h100 << BAND;
    localparam logic [31:0] START_REFUSED = 32'h1_0000 << BAND;
    localparam logic [31:0] START_PENDING = 32'h1_0000;
    localparam logic [31:0] RESTART_PENDING = 32'h2_0000;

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
        $display("run restart: %0d checks, %0d errors, %0d edges", checks, errors, cycle);
        if (errors == 0 && checks >= 150)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // CLOCK
    real    period_ns = 8.0;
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
            if (cycle > 64'd900_000) begin
                $display("ERROR watchdog expired at edge %0d", cycle);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // ADC BUS
    // Zero words with the channel alternating, changed 3 ns after each edge at 8 ns.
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

    task automatic spi_write(input logic [14:0] address, input logic [31:0] words[$]);
        logic [31:0] ignored;
        spi_open();
        spi_shift(16, {17'd0, address}, 1'b1, ignored);
        foreach (words[i])
            spi_shift(32, words[i], 1'b1, ignored);
        spi_close();
    endtask

    task automatic spi_read(input logic [14:0] address, input int count);
        logic [31:0] word;
        spi_rx.delete();
        spi_open();
        spi_shift(16, {16'd1, address}, 1'b1, word);
        spi_shift(16, 32'd0, 1'b1, word);
        for (int i = 0; i < count; i++) begin
            spi_shift(32, 32'd0, 1'b0, word);
            spi_rx.push_back(word);
        end
        spi_close();
    endtask

    task automatic reg_write(input logic [14:0] address, input logic [31:0] value);
        logic [31:0] words[$];
        words.push_back(value);
        spi_write(address, words);
    endtask

    task automatic reg_read(input logic [14:0] address, output logic [31:0] value);
        spi_read(address, 1);
        value = spi_rx[0];
    endtask

    task automatic expect_reg(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        check((value & mask) == (expected & mask),
              $sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h under mask 0x%08h",
                        what, value, address, expected, mask));
    endtask

    // RESETS
    longint edge0 = 0;          // first edge of the core out of reset, start of interval 0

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
        edge0 = cycle + CORE_RELEASE_EDGES;
        #(20.0);
        wait_cycles(10);
    endtask

    // STIMULUS
    // Frame words from a xorshift generator: phase A within a quarter of full scale, phase B equal to A
    // plus a term 16 times smaller, so that the cross-spectrum is large in every bin.
    int unsigned frame_state = 32'h0BAD_5EED;

    function automatic logic [31:0] frame_word();
        logic signed [15:0] phase_a;
        logic signed [15:0] offset;
        frame_state = frame_state ^ (frame_state << 13);
        frame_state = frame_state ^ (frame_state >> 17);
        frame_state = frame_state ^ (frame_state << 5);
        phase_a = $signed(frame_state[15:0]) >>> 2;
        offset = $signed(frame_state[31:16]) >>> 6;
        return {phase_a + offset, phase_a};
    endfunction

    // Triangular window, 64 at the ends and 65,472 in the middle.
    function automatic logic [15:0] window_word(input int n);
        return 16'(128 * n + 64);
    endfunction

    function automatic logic [15:0] correction(input int bin);
        return 16'h5000 + 16'((bin * 1237) % 16384);
    endfunction

    // SUMS
    // Half 0 holds {sum im[7:0], sum re[23:0]} and half 1 {correction, sum im[23:8]}.
    typedef struct {
        logic signed [23:0] re[BINS];
        logic signed [23:0] im[BINS];
        logic [15:0]        corr[BINS];
    } sums_t;

    task automatic read_sums(output sums_t sums);
        spi_read(ACCUM_BASE, 2 * BINS);
        for (int k = 0; k < BINS; k++) begin
            sums.re[k] = spi_rx[2 * k][23:0];
            sums.im[k] = {spi_rx[2 * k + 1][15:0], spi_rx[2 * k][31:24]};
            sums.corr[k] = spi_rx[2 * k + 1][31:16];
        end
    endtask

    function automatic logic signed [23:0] sat24(input longint value);
        if (value > 64'sd8388607)
            return 24'sh7F_FFFF;
        if (value < -64'sd8388608)
            return 24'sh80_0000;
        return 24'(value);
    endfunction

    // PASSES
    longint irq_edge = -1;
    bit     irq_last = 1'b0;

    always @(negedge adc_clk) begin
        if (irq === 1'b1 && !irq_last)
            irq_edge = cycle;
        irq_last = (irq === 1'b1);
    end

    // Writes BAND_CTRL, waits for the band's done and returns the band's IRQ_STATUS bits behind it. Band 0
    // sets its own bits meanwhile, and SATURATED is left out because bins above the compared ones keep
    // the undefined corrections of a pad reset.
    task automatic run_pass(input logic [31:0] control, input string what, output logic [31:0] bits);
        longint limit;
        longint offset;
        longint interval;
        irq_edge = -1;
        reg_write(BAND_CTRL, control);
        limit = cycle + 4 * INTERVAL;
        while (irq_edge < 0 && cycle < limit)
            @(negedge adc_clk);
        check(irq_edge >= 0, $sformatf("%s: no irq within %0d edges of the start", what, 4 * INTERVAL));
        if (irq_edge < 0) begin
            bits = 32'h0;
            return;
        end
        offset = (irq_edge - edge0) % INTERVAL;
        interval = (irq_edge - edge0) / INTERVAL;
        check(offset == HELD_DONE_OFFSET, $sformatf("%s: irq at offset %0d of interval %0d, expected %0d", what,
                                                    offset, interval, HELD_DONE_OFFSET));
        check(interval % 16 != 0 && interval % 256 != 8 && interval % 4096 != 4,
              $sformatf("%s: host start ran in interval %0d, which has a slot of bands 1 to 3", what, interval));
        reg_read(IRQ_STATUS, bits);
        reg_write(IRQ_STATUS, bits);
        bits &= TRANSFORM_DONE | AVERAGE_DONE | START_REFUSED;
        wait_cycles(4);
        check(irq === 1'b0, $sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
    endtask

    function automatic void compare_sums(input sums_t got, input sums_t expected, input bit doubled,
                                         input string what);
        int mismatches;
        logic signed [23:0] re;
        logic signed [23:0] im;
        mismatches = 0;
        for (int k = 0; k < BINS; k++) begin
            re = doubled ? sat24(2 * longint'(expected.re[k])) : expected.re[k];
            im = doubled ? sat24(2 * longint'(expected.im[k])) : expected.im[k];
            if (got.re[k] !== re || got.im[k] !== im) begin
                mismatches++;
                if (mismatches <= 6)
                    $display("%0t ERROR %s: bin %0d sum (%0d, %0d), expected (%0d, %0d)", $time, what, k,
                             got.re[k], got.im[k], re, im);
            end
            check(got.corr[k] == correction(k), $sformatf("%s: correction of bin %0d changed to 0x%04h", what, k,
                                                          got.corr[k]));
        end
        check(mismatches == 0, $sformatf("%s: %0d of %0d bins differ", what, mismatches, BINS));
    endfunction

    // RUN
    initial begin
        logic [31:0] words[$];
        logic [31:0] bits;
        logic [31:0] first_word;
        logic [31:0] last_word;
        int unsigned seed;
        sums_t restart_sums;
        sums_t added_sums;
        sums_t again_sums;
        int live;

        if ($value$plusargs("seed=%d", seed))
            frame_state = frame_state ^ (seed * 32'h9E37_79B9);
        $display("%0t run restart, adc_clk period %0.3f ns", $time, period_ns);
        power_up_reset();
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        expect_reg(BAND_STATUS, 32'h3_FFFF, 32'h0, "BAND_STATUS of band 3 after reset");
        expect_reg(BAND_SCALE, 32'hFFFF_FFFF, SCALE_RESET, "BAND_SCALE of band 3 after reset");

        // held band 3 loaded by the host
        reg_write(BAND_CTRL, HOLD);
        words.delete();
        for (int n = 0; n < 512; n++)
            words.push_back({16'd0, window_word(n)});
        spi_write(WINDOW_BASE, words);
        for (int k = 0; k < BINS; k++)
            reg_write(ACCUM_BASE + 15'(2 * k + 1), {correction(k), 16'hFFFF});
        words.delete();
        for (int n = 0; n < 1024; n++)
            words.push_back(frame_word());
        first_word = words[0];
        last_word = words[1023];
        spi_write(FRAME_BASE, words);
        expect_reg(FRAME_BASE, 32'hFFFF_FFFF, first_word, "frame index 0 of band 3");
        expect_reg(FRAME_BASE + 15'd1023, 32'hFFFF_FFFF, last_word, "frame index 1,023 of band 3");
        expect_reg(WINDOW_BASE + 15'd511, 32'hFFFF_FFFF, {16'd0, window_word(511)}, "window word 511");
        expect_reg(ACCUM_BASE + 15'(2 * BINS - 1), 32'hFFFF_0000, {correction(BINS - 1), 16'd0},
                   "correction of the last compared bin");
        expect_reg(STATUS, 32'h1F, 32'h0, "STATUS after loading");

        reg_write(BAND_TARGET, TARGET);
        reg_write(IRQ_ENABLE, TRANSFORM_DONE | AVERAGE_DONE);

        // restart requested on its own, then taken by the first start
        reg_write(BAND_CTRL, HOLD | RESTART);
        expect_reg(BAND_STATUS, 32'h3_FFFF, RESTART_PENDING, "restart pending, no start, no frames");
        run_pass(HOLD | START, "restart pass", bits);
        check(bits == TRANSFORM_DONE, $sformatf("restart pass: IRQ_STATUS 0x%08h, expected 0x%08h", bits,
                                                TRANSFORM_DONE));
        expect_reg(BAND_STATUS, 32'h3_FFFF, 32'h1, "frame count 1 after the restart pass, nothing pending");
        read_sums(restart_sums);
        live = 0;
        for (int k = 0; k < BINS; k++) begin
            live += (restart_sums.re[k] != 0) ? 1 : 0;
            live += (restart_sums.im[k] != 0) ? 1 : 0;
        end
        $display("%0t restart pass: %0d of %0d sum parts non-zero, bin 1 (%0d, %0d)", $time, live, 2 * BINS,
                 restart_sums.re[1], restart_sums.im[1]);
        check(live >= BINS, $sformatf("restart pass left only %0d of %0d sum parts non-zero", live, 2 * BINS));

        // the next pass has no restart, so it must add its products to the sums
        run_pass(HOLD | START, "second pass", bits);
        check(bits == (TRANSFORM_DONE | AVERAGE_DONE),
              $sformatf("second pass: IRQ_STATUS 0x%08h, expected 0x%08h with AVERAGE_DONE", bits,
                        TRANSFORM_DONE | AVERAGE_DONE));
        expect_reg(BAND_STATUS, 32'h3_FFFF, 32'h2, "frame count 2 after the second pass, nothing pending");
        read_sums(added_sums);
        compare_sums(added_sums, restart_sums, 1'b1, "second pass on the same frame");

        // START and RESTART in one write: the pass writes in place again
        run_pass(HOLD | RESTART | START, "third pass", bits);
        check(bits == TRANSFORM_DONE, $sformatf("third pass: IRQ_STATUS 0x%08h, expected 0x%08h", bits,
                                                TRANSFORM_DONE));
        expect_reg(BAND_STATUS, 32'h3_FFFF, 32'h1, "frame count 1 after the third pass, nothing pending");
        read_sums(again_sums);
        compare_sums(again_sums, restart_sums, 1'b0, "third pass with restart");

        finish_run();
    end

endmodule
