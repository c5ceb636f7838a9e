`timescale 1ns/1ps

`ifndef LACEWING_TOP
`define LACEWING_TOP lacewing
`endif
`ifndef LACEWING_BANDS
`define LACEWING_BANDS 4
`endif

module lacewing_gain_tb;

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
    localparam int BAND = 1;                   // the held band under test
    localparam int CORE_RELEASE_EDGES = 4;
    localparam int INTERVAL = 16384;
    localparam int BLOCK_BINS = 16;

    // A held band's transform at offset 8,192 reports done 6,135 cycles after its slot, and irq rises two
    // edges later. The offset counter reads 1 after edge 0, so the irq edge falls at 8,191 + 6,137.
    localparam int HELD_DONE_OFFSET = 14328;

    localparam logic [14:0] STATUS = 15'h002;
    localparam logic [14:0] IRQ_STATUS = 15'h003;
    localparam logic [14:0] IRQ_ENABLE = 15'h004;
    localparam logic [14:0] FRAME_BASE = 15'h1000;
    localparam logic [14:0] ACCUM_BASE = 15'h2000;
    localparam logic [14:0] WINDOW_BASE = 15'h3000;

    localparam logic [31:0] HOLD = 32'h1;
    localparam logic [31:0] START = 32'h2;
    localparam logic [31:0] RESTART = 32'h4;

    localparam logic [31:0] TRANSFORM_DONE = 32'h1 << BAND;
    localparam logic [31:0] SATURATED = 32'h100_0000 << BAND;
    localparam logic [31:0] BAND_IRQ_BITS = 32'h0101_0101 << BAND;

    function automatic logic [14:0] band_ctrl(input int band);
        return 15'h010 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] band_scale(input int band);
        return 15'h012 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] band_status(input int band);
        return 15'h013 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] frame_address(input int band, input int index);
        return FRAME_BASE + 15'(band * 1024 + index);
    endfunction

    function automatic logic [14:0] accum_address(input int band, input int bin, input int half);
        return ACCUM_BASE + 15'(band * 1024 + 2 * bin + half);
    endfunction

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

    task automatic finish_run(input int expected_checks);
        check(miso_errors == 0, $sformatf("spi_miso high %0d times outside read data", miso_errors));
        $display("run gain: %0d bands, %0d checks, %0d errors, %0d edges", BANDS, checks, errors, cycle);
        if (checks != expected_checks)
            $display("ERROR run made %0d checks, expected %0d", checks, expected_checks);
        if (errors == 0 && checks == expected_checks)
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
            if (cycle > 64'd400_000) begin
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

    int unsigned phase_state = 32'h6B43_A9B5;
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
              $sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h under mask 0x%08h", what, value, address,
                        expected, mask));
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

    // IRQ MONITOR
    longint irq_edges[$];
    bit     irq_last = 1'b0;

    always @(negedge adc_clk) begin
        if (irq === 1'b1 && !irq_last)
            irq_edges.push_back(cycle);
        irq_last = (irq === 1'b1);
    end

    // VECTORS
    // Frame seed, pass count, block count and the first bin of each block, the window, then per pass the
    // BAND_SCALE word, the model's saturation flag and both halves of every compared bin.
    localparam int VECTOR_WORDS = 4096;
    localparam int MAX_BLOCKS = 32;
    logic [35:0] vectors [0:VECTOR_WORDS-1];

    logic [31:0] frame_seed;
    int          passes;
    int          blocks;
    int          block_start[MAX_BLOCKS];
    int          window_base;
    int          pass_base;
    int          pass_words;

    // Every word up to the end of the last pass must be present, and no word after it.
    function automatic bit load_vectors();
        int last;
        for (int i = 0; i < VECTOR_WORDS; i++)
            vectors[i] = 36'hF_FFFF_FFFF;
        $readmemh("tests/cases/gain/gain.hex", vectors);
        if (vectors[0] === 36'hF_FFFF_FFFF || vectors[1] === 36'hF_FFFF_FFFF || vectors[2] === 36'hF_FFFF_FFFF)
            return 1'b0;
        frame_seed = vectors[0][31:0];
        passes = int'(vectors[1]);
        blocks = int'(vectors[2]);
        if (passes < 1 || blocks < 1 || blocks > MAX_BLOCKS)
            return 1'b0;
        for (int b = 0; b < blocks; b++) begin
            block_start[b] = int'(vectors[3 + b]);
            if (block_start[b] < 0 || block_start[b] + BLOCK_BINS > 512)
                return 1'b0;
        end
        window_base = 3 + blocks;
        pass_base = window_base + 512;
        pass_words = 2 + 2 * BLOCK_BINS * blocks;
        last = pass_base + passes * pass_words - 1;
        if (last + 1 >= VECTOR_WORDS)
            return 1'b0;
        for (int i = 0; i <= last; i++)
            if (vectors[i] === 36'hF_FFFF_FFFF)
                return 1'b0;
        return vectors[last + 1] === 36'hF_FFFF_FFFF;
    endfunction

    // The vectors, three read-backs of the loads, per pass nine checks and one per compared word, and the
    // spi_miso check of finish_run.
    function automatic int expected_checks();
        return 1 + 3 + passes * (9 + 2 * BLOCK_BINS * blocks) + 1;
    endfunction

    // FRAME AND CORRECTIONS
    localparam logic [31:0] LFSR_TAPS = 32'hA300_0000;

    function automatic logic [31:0] lfsr_step(input logic [31:0] state, input int steps);
        logic [31:0] next;
        next = state;
        for (int i = 0; i < steps; i++)
            next = (next >> 1) ^ (next[0] ? LFSR_TAPS : 32'd0);
        return next;
    endfunction

    // Phase A from the top four bits of a draw, phase B equal to A plus a term of -2 to 1.
    function automatic logic [31:0] frame_word(inout logic [31:0] state);
        logic signed [15:0] draw_a;
        logic signed [15:0] draw_b;
        logic signed [15:0] phase_a;
        logic [15:0] phase_b;
        state = lfsr_step(state, 16);
        draw_a = state[15:0];
        state = lfsr_step(state, 16);
        draw_b = state[15:0];
        phase_a = draw_a >>> 12;
        phase_b = phase_a + (draw_b >>> 14);
        return {phase_b, phase_a};
    endfunction

    function automatic logic [31:0] correction(input int band, input int bin);
        return 32'h4000 + ((bin * 40503 + band * 7919) & 32'h7FFF);
    endfunction

    task automatic load_frame(input int band, input logic [31:0] seed);
        logic [31:0] state;
        logic [31:0] words[$];
        state = seed;
        for (int n = 0; n < 1024; n++)
            words.push_back(frame_word(state));
        spi_write(frame_address(band, 0), words);
    endtask

    // Half-1 words of bins first to first + BLOCK_BINS - 1 in one burst. The half-0 words between them
    // are refused, and the restart pass writes those halves anyway.
    task automatic load_corrections(input int band, input int first);
        logic [31:0] words[$];
        for (int k = first; k < first + BLOCK_BINS; k++) begin
            words.push_back(32'hDEAD_0000 | k);
            words.push_back({correction(band, k)[15:0], 16'hBEEF});
        end
        spi_write(accum_address(band, first, 0), words);
    endtask

    // PASSES
    // One transform of the held band with restart at the pass's scale word, its irq event and status,
    // then both halves of every compared bin against the model.
    task automatic run_pass(input int pass);
        int          base;
        logic [31:0] scale;
        bit          model_saturated;
        int          first_irq;
        longint      start_edge;
        longint      done_edge;
        logic [31:0] bits;
        int          mismatches;
        logic [31:0] expected;

        base = pass_base + pass * pass_words;
        scale = vectors[base][31:0];
        model_saturated = vectors[base + 1][0];
        $display("%0t pass %0d: BAND_SCALE 0x%08h, ws %0d, model saturation %0d", $time, pass, scale, scale[3:0],
                 model_saturated);

        reg_write(band_scale(BAND), scale);
        expect_reg(band_scale(BAND), 32'hFFFF_FFFF, scale, $sformatf("pass %0d BAND_SCALE", pass));
        reg_write(IRQ_STATUS, 32'hFFFF_FFFF);

        // start with restart
        first_irq = irq_edges.size();
        reg_write(band_ctrl(BAND), HOLD | RESTART | START);
        start_edge = cycle;
        while (irq_edges.size() == first_irq && cycle < start_edge + 3 * INTERVAL)
            @(negedge adc_clk);
        check(irq_edges.size() > first_irq, $sformatf("pass %0d: no irq within %0d edges of the start", pass,
                                                      3 * INTERVAL));
        done_edge = irq_edges.size() > first_irq ? irq_edges[first_irq] : -1;
        check(done_edge >= 0 && (done_edge - edge0) % INTERVAL == HELD_DONE_OFFSET,
              $sformatf("pass %0d: irq edge %0d at offset %0d of its interval, expected %0d", pass, done_edge,
                        (done_edge - edge0) % INTERVAL, HELD_DONE_OFFSET));
        $display("%0t pass %0d: started at edge %0d, irq at edge %0d", $time, pass, start_edge, done_edge);

        // irq event
        reg_read(IRQ_STATUS, bits);
        check((bits & BAND_IRQ_BITS & ~SATURATED) == TRANSFORM_DONE,
              $sformatf("pass %0d: IRQ_STATUS 0x%08h, expected TRANSFORM_DONE of band %0d alone", pass, bits, BAND));
        check(((bits & SATURATED) != 0) == model_saturated,
              $sformatf("pass %0d: SATURATED %0d, model %0d", pass, (bits & SATURATED) != 0, model_saturated));
        reg_write(IRQ_STATUS, bits);
        wait_cycles(8);
        check(irq === 1'b0, $sformatf("pass %0d: irq still %b after IRQ_STATUS was cleared", pass, irq));
        expect_reg(band_status(BAND), 32'h3_FFFF, 32'h1, $sformatf("pass %0d BAND_STATUS", pass));

        // sums
        mismatches = 0;
        for (int b = 0; b < blocks; b++) begin
            spi_read(accum_address(BAND, block_start[b], 0), 2 * BLOCK_BINS);
            for (int i = 0; i < 2 * BLOCK_BINS; i++) begin
                expected = vectors[base + 2 + 2 * BLOCK_BINS * b + i][31:0];
                if (spi_rx[i] != expected)
                    mismatches++;
                check(spi_rx[i] == expected || mismatches > 8,
                      $sformatf("pass %0d: bin %0d half %0d read 0x%08h, model 0x%08h", pass,
                                block_start[b] + i / 2, i % 2, spi_rx[i], expected));
            end
        end
        check(mismatches == 0, $sformatf("pass %0d: %0d of %0d words differ from the model", pass, mismatches,
                                         2 * BLOCK_BINS * blocks));
        check(irq_edges.size() == first_irq + 1, $sformatf("pass %0d: %0d irq edges, expected 1", pass,
                                                           irq_edges.size() - first_irq));
    endtask

    // RUN
    initial begin
        int unsigned seed;
        logic [31:0] window[$];
        logic [31:0] state;

        if ($value$plusargs("seed=%d", seed))
            phase_state = phase_state ^ (seed * 32'h9E37_79B9);
        $display("%0t run gain, adc_clk period %0.3f ns", $time, period_ns);
        check(load_vectors(), "tests/cases/gain/gain.hex missing or incomplete");
        if (errors != 0) begin
            $display("BENCH FAIL");
            $finish;
        end
        for (int n = 0; n < 512; n++)
            window.push_back(vectors[window_base + n][31:0]);
        power_up_reset();

        // held band loaded by the host
        reg_write(IRQ_ENABLE, BAND_IRQ_BITS);
        reg_write(band_ctrl(BAND), HOLD);
        spi_write(WINDOW_BASE, window);
        for (int b = 0; b < blocks; b++)
            load_corrections(BAND, block_start[b]);
        load_frame(BAND, frame_seed);
        state = frame_seed;
        expect_reg(frame_address(BAND, 0), 32'hFFFF_FFFF, frame_word(state), "first word of the frame");
        expect_reg(WINDOW_BASE + 15'd511, 32'hFFFF_FFFF, window[511], "window word 511");
        expect_reg(accum_address(BAND, block_start[0], 1), 32'hFFFF_0000, {correction(BAND, block_start[0])[15:0],
                   16'h0}, $sformatf("correction of bin %0d", block_start[0]));
        $display("%0t band %0d loaded at edge %0d", $time, BAND, cycle);

        for (int pass = 0; pass < passes; pass++)
            run_pass(pass);

        finish_run(expected_checks());
    end

endmodule
