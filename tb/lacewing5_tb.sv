`timescale 1ns/1ps

module lacewing5_tb;

    // PINS
    logic        adc_clk = 1'b0;
    logic [11:0] adc_data = 12'd0;
    logic        adc_chan = 1'b0;
    wire         out_clk;
    wire  [15:0] out_data;
    wire         out_valid;
    wire         out_chan;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b0;     // SPI registers reset on the falling edge of rst_n only
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    logic        rst_n = 1'b1;
    wire         irq;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;

    lacewing5 dut (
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

    // SPECIFICATION CONSTANTS
    // The band count is that of the build under test (+bands=3 to 5, default 5), and
    // it selects the expectations and the vector folder.
    int            num_bands = 5;
    localparam int MAX_BANDS = 5;
    localparam int CORE_RELEASE_EDGES = 4;     // edge 0 follows the third edge after rst_n rises
    localparam int LATENCY_SPEC = 24;
    localparam int INTERVAL = 16384;
    localparam int HALF_INTERVAL = 8192;
    localparam int READ_DUMMY_BITS = 16;
    localparam int WRITE_FRAME_EDGES = 190;    // a frame opened on a falling edge ends its word just after this

    // A held band's transform at offset 8,192 reports done 6,135 cycles after its slot, and irq rises two
    // edges later. The offset counter reads 1 after edge 0, so the irq edge falls at 8,191 + 6,137.
    localparam int HELD_DONE_OFFSET = 14328;

    localparam logic [14:0] ID = 15'h000;
    localparam logic [14:0] CONTROL = 15'h001;
    localparam logic [14:0] STATUS = 15'h002;
    localparam logic [14:0] IRQ_STATUS = 15'h003;
    localparam logic [14:0] IRQ_ENABLE = 15'h004;
    localparam logic [14:0] NCO_FREQ_A = 15'h008;
    localparam logic [14:0] NCO_FREQ_B = 15'h009;
    localparam logic [14:0] LOOP_CTRL = 15'h00A;
    localparam logic [14:0] FREQ_A = 15'h00C;
    localparam logic [14:0] FREQ_B = 15'h00D;
    localparam logic [14:0] FRAME_BASE = 15'h1000;
    localparam logic [14:0] ACCUM_BASE = 15'h2000;
    localparam logic [14:0] WINDOW_BASE = 15'h3000;
    localparam logic [14:0] UPPER_FRAME_BASE = 15'h5000;   // band 4
    localparam logic [14:0] UPPER_ACCUM_BASE = 15'h6000;

    logic [31:0] ID_VALUE = 32'h4C57_0105;
    localparam logic [31:0] SCALE_RESET = 32'h0011_2AA0;

    localparam int CORE_DOWN = 0;
    localparam int REFUSED = 1;
    localparam int BAD_ADDRESS = 2;
    localparam int ACCUM_REFUSED = 3;
    localparam int LATE_READ = 4;

    localparam logic [31:0] HOLD = 32'h1;
    localparam logic [31:0] START = 32'h2;
    localparam logic [31:0] RESTART = 32'h4;

    function automatic logic [14:0] band_ctrl(input int band);
        return 15'h010 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] band_target(input int band);
        return 15'h011 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] band_scale(input int band);
        return 15'h012 + 15'(4 * band);
    endfunction

    function automatic logic [14:0] band_status(input int band);
        return 15'h013 + 15'(4 * band);
    endfunction

    // Bands 0 to 3 sit at 0x400 steps in regions 1 and 2, band 4 at the start of regions 5 and 6.
    function automatic logic [14:0] frame_address(input int band, input int index);
        if (band == 4)
            return UPPER_FRAME_BASE + 15'(index);
        return FRAME_BASE + 15'(band * 1024 + index);
    endfunction

    function automatic logic [14:0] accum_address(input int band, input int bin, input int half);
        if (band == 4)
            return UPPER_ACCUM_BASE + 15'(2 * bin + half);
        return ACCUM_BASE + 15'(band * 1024 + 2 * bin + half);
    endfunction

    function automatic logic [31:0] transform_done(input int band);
        return 32'h1 << band;
    endfunction

    function automatic logic [31:0] average_done(input int band);
        return 32'h100 << band;
    endfunction

    function automatic logic [31:0] start_refused(input int band);
        return 32'h1_0000 << band;
    endfunction

    function automatic logic [31:0] saturated(input int band);
        return 32'h100_0000 << band;
    endfunction

    // Bits of every band in one IRQ field, and the writable bits of IRQ_ENABLE.
    function automatic logic [31:0] band_bits();
        return (32'h1 << num_bands) - 1;
    endfunction

    function automatic logic [31:0] irq_enable_mask();
        return 32'h8000_0000 | (band_bits() * 32'h0101_0101);
    endfunction

    // Band b of 1 and up holds offset 8,192 of the intervals with index 0 mod 16 (band 1),
    // 8 mod 256, 4 mod 4096 and 2 mod 65536 (band 4). Returns -1 for a free second half.
    function automatic int slot_band(input longint interval);
        if (interval % 16 == 0)
            return 1;
        if (interval % 256 == 8)
            return 2;
        if (num_bands > 3 && interval % 4096 == 4)
            return 3;
        if (num_bands > 4 && interval % 65536 == 2)
            return 4;
        return -1;
    endfunction

    function automatic bit interval_has_slot(input longint interval);
        return slot_band(interval) >= 0;
    endfunction

    // CHECK COUNTERS
    int    checks = 0;
    int    errors = 0;
    string test_name = "workload";

    function automatic void check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 60)
                $display("%0t ERROR %s", $time, what);
        end
    endfunction

    function automatic void note(input string what);
        $display("%0t %s", $time, what);
    endfunction

    // CLOCKS
    real    period_ns = 10.0;
    longint cycle = 0;       // index of the last adc_clk rising edge

    real    adc_half_ns = 5.0;
    bit     adc_clk_on = 1'b1;   // when cleared, adc_clk stops low after its high phase

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        adc_half_ns = period_ns / 2.0;
        forever begin
            #(adc_half_ns);
            if (adc_clk || adc_clk_on)
                adc_clk = ~adc_clk;
        end
    end

    // Bench processes read cycle on falling edges only, so this blocking update races nothing.
    always @(posedge adc_clk)
        cycle = cycle + 1;

    task automatic wait_cycles(input longint count);
        repeat (count) @(negedge adc_clk);
    endtask

    // Returns on the falling edge after rising edge target.
    task automatic wait_until_edge(input longint target);
        if (cycle >= target)
            check(1'b0, $sformatf("schedule late: edge %0d already passed at %0d", target, cycle));
        while (cycle < target)
            @(negedge adc_clk);
    endtask

    // WATCHDOG
    longint watchdog_cycles = 64'd3_000_000;

    initial begin
        forever begin
            @(negedge adc_clk);
            if (cycle > watchdog_cycles) begin
                $display("ERROR watchdog expired at edge %0d", cycle);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // VECTORS
    localparam int VECTOR_WORDS = 16384;
    logic [35:0] vectors [0:VECTOR_WORDS-1];
    string       vector_folder = "tests/cases/bench5/";

    task automatic load_vectors(input string name);
        for (int i = 0; i < VECTOR_WORDS; i++)
            vectors[i] = 36'hF_FFFF_FFFF;
        $readmemh({vector_folder, name, ".hex"}, vectors);
        check(vectors[0] !== 36'hF_FFFF_FFFF, $sformatf("vectors %s%s.hex not found", vector_folder, name));
    endtask

    // ADC STIMULUS
    // Each word, of either channel, clocks a 32-bit Galois LFSR (mask 0xA3000000, shifting right)
    // twelve times and takes the low twelve bits of the state.
    localparam logic [31:0] LFSR_TAPS = 32'hA300_0000;

    logic [31:0] lfsr = 32'h1;
    bit          noise_on = 1'b0;
    bit          chan_next = 1'b0;      // channel of the word driven after the next rising edge
    longint      noise_edge = 0;        // capture edge of the first noise word

    function automatic logic [31:0] lfsr_step(input logic [31:0] state, input int steps);
        logic [31:0] next;
        next = state;
        for (int i = 0; i < steps; i++)
            next = (next >> 1) ^ (next[0] ? LFSR_TAPS : 32'd0);
        return next;
    endfunction

    bit          adc_bus_free = 1'b0;   // set while another process drives the ADC bus

    // Words change 3 ns after the edge, inside the 1.0 ns to 4.5 ns window, and are captured on the next one.
    always @(posedge adc_clk) begin
        #(period_ns * 0.3);
        if (!adc_bus_free) begin
            adc_chan = chan_next;
            if (noise_on) begin
                lfsr = lfsr_step(lfsr, 12);
                adc_data = lfsr[11:0];
            end else begin
                adc_data = 12'd0;
            end
            chan_next = ~chan_next;
        end
    end

    // Seeds the generator so that its first word is the channel-A word captured at the returned edge.
    task automatic noise_start(input logic [31:0] seed);
        @(negedge adc_clk);
        if (chan_next)
            @(negedge adc_clk);
        lfsr = seed;
        noise_on = 1'b1;
        noise_edge = cycle + 2;
    endtask

    // Channel of the word captured at an edge, read on a falling edge.
    function automatic bit channel_at(input longint edge_index);
        return chan_next ^ ((edge_index - cycle) & 1);
    endfunction

    // SPI HOST
    // Mode 0 at 25 MHz. MOSI changes 8 ns after a falling edge, and MISO is sampled just
    // before the rising edge, the latest point that the chip's output delay allows.
    real         sck_half_ns = 20.0;
    real         mosi_delay_ns = 8.0;
    bit          spi_busy = 1'b0;
    bit          spi_exact = 1'b0;       // open frames on the falling adc_clk edge, with no offset
    int unsigned spi_phase_seed = 32'd7;
    logic [31:0] spi_rx[$];
    int          miso_errors = 0;

    task automatic spi_acquire();
        while (spi_busy)
            @(negedge adc_clk);
        spi_busy = 1'b1;
    endtask

    // Frames open at a fresh phase against adc_clk, because the two clocks are unrelated.
    task automatic spi_open();
        if (!spi_exact) begin
            spi_phase_seed = spi_phase_seed * 32'd1103515245 + 32'd12345;
            #(((spi_phase_seed >> 8) % 10000) * 0.001);
        end
        spi_cs_n = 1'b0;
    endtask

    task automatic spi_close();
        #(sck_half_ns);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * sck_half_ns + 20.0);
        spi_busy = 1'b0;
    endtask

    // MISO must be low in headers, dummy fields and write frames.
    task automatic spi_shift(input int count, input logic [31:0] value, input bit quiet_miso,
                             output logic [31:0] captured);
        captured = 32'd0;
        for (int i = count - 1; i >= 0; i--) begin
            #(mosi_delay_ns);
            spi_mosi = value[i];
            #(sck_half_ns - mosi_delay_ns);
            if (quiet_miso && spi_miso !== 1'b0)
                miso_errors++;
            captured = {captured[30:0], spi_miso === 1'b1};
            spi_sck = 1'b1;
            #(sck_half_ns);
            spi_sck = 1'b0;
        end
    endtask

    task automatic spi_write(input logic [14:0] address, input logic [31:0] words[$]);
        logic [31:0] ignored;
        spi_acquire();
        spi_open();
        spi_shift(16, {17'd0, address}, 1'b1, ignored);
        foreach (words[i])
            spi_shift(32, words[i], 1'b1, ignored);
        spi_close();
    endtask

    task automatic spi_read(input logic [14:0] address, input int count);
        logic [31:0] word;
        spi_acquire();
        spi_rx.delete();
        spi_open();
        spi_shift(16, {16'd1, address}, 1'b1, word);
        spi_shift(READ_DUMMY_BITS, 32'd0, 1'b1, word);
        for (int i = 0; i < count; i++) begin
            spi_shift(32, 32'd0, 1'b0, word);
            spi_rx.push_back(word);
        end
        spi_close();
    endtask

    // A frame cut after some bits of its first word, which must write nothing of that word.
    task automatic spi_write_cut(input logic [14:0] address, input logic [31:0] words[$], input int bits);
        logic [31:0] ignored;
        spi_acquire();
        spi_open();
        spi_shift(16, {17'd0, address}, 1'b1, ignored);
        for (int i = 0; i < words.size() - 1; i++)
            spi_shift(32, words[i], 1'b1, ignored);
        spi_shift(bits, words[words.size() - 1] >> (32 - bits), 1'b1, ignored);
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
              $sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                        what, value, address, expected, mask));
    endtask

    // Opens a single-word write on the falling edge after rising edge start_edge, so that its
    // last bit arrives just after edge start_edge + WRITE_FRAME_EDGES.
    task automatic timed_write(input longint start_edge, input logic [14:0] address, input logic [31:0] value);
        if (cycle < start_edge - 500)
            wait_until_edge(start_edge - 500);
        spi_acquire();
        wait_until_edge(start_edge);
        spi_exact = 1'b1;
        spi_busy = 1'b0;
        reg_write(address, value);
        spi_exact = 1'b0;
    endtask

    // SPI IDLE MONITOR
    // spi_miso must be low whenever spi_cs_n is high once the first reset has acted.
    bit spi_idle_watch = 1'b0;
    int spi_idle_samples = 0;

    always @(negedge adc_clk) begin
        if (spi_idle_watch && spi_cs_n) begin
            spi_idle_samples++;
            if (spi_miso !== 1'b0)
                miso_errors++;
        end
    end

    // RESETS
    longint reset_edge = 0;     // rst_n rose on the falling edge after this rising edge
    longint edge0 = 0;          // first edge of the core out of reset, start of interval 0
    longint a0_edge = 0;        // capture edge of the first accepted channel-A word

    task automatic pad_reset_assert();
        @(negedge adc_clk);
        #(period_ns * 0.13);
        rst_n = 1'b0;
        #(1.0);
        if (!spi_busy)
            spi_cs_n = 1'b1;
    endtask

    // Releases rst_n on the falling edge after rising edge release, which edge 0 follows by four edges.
    task automatic pad_reset_release(input longint release_edge);
        wait_until_edge(release_edge);
        rst_n = 1'b1;
        reset_edge = release_edge;
        edge0 = release_edge + CORE_RELEASE_EDGES;
        a0_edge = channel_at(edge0) ? edge0 + 1 : edge0;
        spi_idle_watch = 1'b1;
        #(20.0);
    endtask

    // Pad reset whose edge 0 carries a word of the given channel.
    task automatic pad_reset(input bit edge0_channel);
        longint release_edge;
        pad_reset_assert();
        wait_cycles(8);
        release_edge = cycle + 2;
        if (channel_at(release_edge + CORE_RELEASE_EDGES) != edge0_channel)
            release_edge++;
        pad_reset_release(release_edge);
    endtask

    // STREAM MONITOR
    // A stream word is launched on a rising edge and sampled on the falling edge after it.
    longint stream_words = 0;
    longint b_launch[$];          // launch edges of channel-B words, for the frame-closing sample
    int     stream_invalid = 0;
    bit     stream_quiet = 1'b0;  // out_valid, out_data and out_chan must be 0
    int     stream_quiet_errors = 0;
    int     stream_quiet_samples = 0;

    // Between samples out_data and out_chan keep their values, and they are 0 after a reset.
    bit          hold_watch = 1'b1;
    logic [15:0] hold_data = 16'd0;
    bit          hold_chan = 1'b0;
    int          hold_errors = 0;
    int          hold_samples = 0;

    always @(negedge out_clk) begin
        if (rst_n !== 1'b1) begin
            hold_data = 16'd0;
            hold_chan = 1'b0;
        end else if (out_valid === 1'b1) begin
            hold_data = out_data;
            hold_chan = out_chan;
        end else if (hold_watch && cycle > reset_edge + 2) begin
            hold_samples++;
            if (out_data !== hold_data || out_chan !== hold_chan)
                hold_errors++;
        end
    end

    always @(negedge out_clk) begin
        if (stream_quiet) begin
            stream_quiet_samples++;
            if (out_valid !== 1'b0 || out_data !== 16'd0 || out_chan !== 1'b0)
                stream_quiet_errors++;
        end
        if (rst_n === 1'b1 && cycle > reset_edge + 2 && (out_valid !== 1'b0 && out_valid !== 1'b1))
            stream_invalid++;
        if (out_valid === 1'b1) begin
            stream_words++;
            if (out_chan === 1'b1)
                b_launch.push_back(cycle);
            segment_sample(cycle, out_chan, out_data);
        end
    end

    // SEGMENT CHECKER
    // A segment compares the stream after a reset with every candidate outcome of the model. A
    // candidate differs in a0 or in the landing edge of a register write, which the pins cannot
    // tell. The data decides which one holds, and the latency is taken against its a0.
    localparam int MAX_CANDIDATES = 32;
    localparam int BLOCK_SAMPLES = 128;

    bit          segment_on = 1'b0;
    string       segment_name;
    longint      segment_ref = 0;
    int          segment_candidates = 0;
    int          segment_head = 0;
    int          segment_blocks = 0;
    int          segment_index = 0;
    int          candidate_base[MAX_CANDIDATES];
    int          candidate_a0[MAX_CANDIDATES];
    bit          candidate_alive[MAX_CANDIDATES];
    int          candidate_miss[MAX_CANDIDATES];
    string       candidate_note[MAX_CANDIDATES];
    logic [31:0] block_hash = 32'h811C_9DC5;
    longint      segment_launch[$];
    bit          segment_chan_ok = 1'b1;
    int          latency_min = 1000000;
    int          latency_max = -1;
    int          latency_samples = 0;

    // Reads the segment block at base and returns the index after it.
    function automatic int segment_begin(input int base, input string name, input longint ref_edge);
        int index;
        segment_name = name;
        segment_ref = ref_edge;
        segment_candidates = int'(vectors[base]);
        segment_head = int'(vectors[base + 1]);
        segment_blocks = int'(vectors[base + 2]);
        index = base + 3;
        for (int c = 0; c < segment_candidates; c++) begin
            candidate_a0[c] = int'(vectors[index]);
            candidate_base[c] = index + 1;
            candidate_alive[c] = 1'b1;
            candidate_miss[c] = -1;
            candidate_note[c] = "";
            index += 1 + segment_head + segment_blocks;
        end
        segment_index = 0;
        block_hash = 32'h811C_9DC5;
        segment_launch.delete();
        segment_chan_ok = 1'b1;
        segment_on = 1'b1;
        return index;
    endfunction

    function automatic void segment_sample(input longint launch, input bit chan, input logic [15:0] data);
        int k;
        int block;
        if (!segment_on || segment_index >= segment_head + segment_blocks * BLOCK_SAMPLES)
            return;
        k = segment_index;
        segment_index++;
        segment_launch.push_back(launch);
        if (chan != k[0])
            segment_chan_ok = 1'b0;
        if (k < segment_head) begin
            for (int c = 0; c < segment_candidates; c++) begin
                if (candidate_alive[c] && vectors[candidate_base[c] + k][15:0] !== data) begin
                    candidate_alive[c] = 1'b0;
                    candidate_miss[c] = k;
                    candidate_note[c] = $sformatf("sample %0d read 0x%04h, model 0x%04h", k, data,
                                                  vectors[candidate_base[c] + k][15:0]);
                end
            end
        end else begin
            block_hash = (block_hash ^ {15'd0, chan, data}) * 32'h0100_0193;
            if ((k - segment_head) % BLOCK_SAMPLES == BLOCK_SAMPLES - 1) begin
                block = (k - segment_head) / BLOCK_SAMPLES;
                for (int c = 0; c < segment_candidates; c++) begin
                    if (candidate_alive[c] && vectors[candidate_base[c] + segment_head + block][31:0] !== block_hash) begin
                        candidate_alive[c] = 1'b0;
                        candidate_miss[c] = k;
                        candidate_note[c] = $sformatf("block %0d (samples %0d to %0d) differs", block,
                                                      k - BLOCK_SAMPLES + 1, k);
                    end
                end
                block_hash = 32'h811C_9DC5;
            end
        end
    endfunction

    // Ends the segment, and returns the a0 of the candidate that held, or -1.
    function automatic longint segment_end();
        int chosen;
        int needed;
        longint a0;
        int latency;
        int low;
        int high;
        segment_on = 1'b0;
        needed = segment_head + segment_blocks * BLOCK_SAMPLES;
        check(segment_index >= needed,
              $sformatf("segment %s: %0d stream samples, %0d expected", segment_name, segment_index, needed));
        check(segment_chan_ok, $sformatf("segment %s: out_chan does not alternate A, B", segment_name));
        chosen = -1;
        for (int c = 0; c < segment_candidates; c++)
            if (candidate_alive[c] && chosen < 0)
                chosen = c;
        check(chosen >= 0, $sformatf("segment %s: stream matches none of %0d model outcomes", segment_name,
                                      segment_candidates));
        if (chosen < 0) begin
            for (int c = 0; c < segment_candidates && c < 4; c++)
                note($sformatf("segment %s outcome %0d (a0 %0d): %s", segment_name, c, candidate_a0[c],
                               candidate_note[c]));
            return -1;
        end
        a0 = segment_ref + candidate_a0[chosen];
        low = 1000000;
        high = -1;
        foreach (segment_launch[k]) begin
            latency = int'(segment_launch[k] + 1 - (a0 + 32 * (k / 2) + 30 + (k % 2)));
            if (latency < low)
                low = latency;
            if (latency > high)
                high = latency;
        end
        latency_samples += segment_launch.size();
        if (low < latency_min)
            latency_min = low;
        if (high > latency_max)
            latency_max = high;
        check(low == LATENCY_SPEC && high == LATENCY_SPEC,
              $sformatf("segment %s: latency %0d to %0d cycles, specified %0d", segment_name, low, high, LATENCY_SPEC));
        note($sformatf("segment %s: %0d samples match outcome %0d of %0d (a0 = reference + %0d), latency %0d to %0d",
                       segment_name, segment_index, chosen, segment_candidates, candidate_a0[chosen], low, high));
        return a0;
    endfunction

    // IRQ MONITOR
    longint irq_edges[$];
    bit     irq_last = 1'b0;

    always @(negedge adc_clk) begin
        if (irq === 1'b1 && !irq_last)
            irq_edges.push_back(cycle);
        irq_last = (irq === 1'b1);
    end

    // Transform events: each irq edge with the IRQ_STATUS bits that the service found behind it.
    bit          irq_service_on = 1'b0;
    bit          debug_events = 1'b0;
    int          irq_served = 0;
    longint      event_edge[$];
    logic [31:0] event_bits[$];

    initial begin
        forever begin
            @(negedge adc_clk);
            if (irq_service_on && irq_served < irq_edges.size()) begin
                logic [31:0] bits;
                longint rise;
                rise = irq_edges[irq_served];
                irq_served++;
                reg_read(IRQ_STATUS, bits);
                reg_write(IRQ_STATUS, bits);
                event_edge.push_back(rise);
                event_bits.push_back(bits);
                if (debug_events)
                    note($sformatf("event at edge %0d (interval %0d offset %0d): IRQ_STATUS 0x%08h", rise,
                                   (rise - edge0) / INTERVAL, (rise - edge0) % INTERVAL, bits));
            end
        end
    end

    function automatic bit event_seen(input logic [31:0] bits, input int first_event);
        for (int i = first_event; i < event_bits.size(); i++)
            if ((event_bits[i] & bits) != 0)
                return 1'b1;
        return 1'b0;
    endfunction

    // Waits for an event with any of the bits, among the events from first_event on.
    task automatic wait_event(input logic [31:0] bits, input int first_event, input longint limit,
                              output longint found);
        int seen;
        seen = first_event;
        found = -1;
        while (found < 0) begin
            while (seen < event_edge.size()) begin
                if ((event_bits[seen] & bits) != 0 && found < 0)
                    found = seen;
                seen++;
            end
            if (found >= 0 || cycle >= limit)
                break;
            @(negedge adc_clk);
        end
    endtask

    // POWER-UP RESET
    // The core reset register can power up low, and the first pad reset then gives the core reset no
    // falling edge, which leaves the flops behind clock gates at their power-up values in simulation.
    // Each functional run therefore starts with a pad reset that lets the core out and asserts rst_n
    // again, and judges nothing in between.
    task automatic power_up_reset();
        hold_watch = 1'b0;
        pad_reset_assert();
        wait_cycles(8);
        rst_n = 1'b1;
        wait_cycles(CORE_RELEASE_EDGES + 2);
        pad_reset_assert();

        irq_edges.delete();
        b_launch.delete();
        stream_words = 0;
        hold_watch = 1'b1;
    endtask

    // FIGURES
    longint transform_max = -1;
    longint service_max = -1;

    function automatic void figure(input string name, input longint value);
        $display("FIGURE %s %0d", name, value);
    endfunction

    // The stream sample that closes the band-0 frame of an interval is the last channel-B word
    // launched before the window pass starts, two cycles after the slot.
    function automatic longint closing_sample(input longint slot_edge);
        longint found;
        found = -1;
        foreach (b_launch[i])
            if (b_launch[i] <= slot_edge + 2)
                found = b_launch[i];
        return found;
    endfunction

    // Measures every transform-done event of the events list against the interval grid.
    function automatic void measure_transforms(input int first_event);
        longint interval;
        longint slot_edge;
        longint closing;
        longint offset;
        longint span;
        for (int i = first_event; i < event_edge.size(); i++) begin
            if ((event_bits[i] & band_bits()) == 0)
                continue;
            interval = (event_edge[i] - edge0) / INTERVAL;
            slot_edge = edge0 + interval * INTERVAL;
            closing = closing_sample(slot_edge);
            if (closing < 0)
                continue;
            offset = event_edge[i] - slot_edge;
            span = event_edge[i] - closing;
            if (offset >= HALF_INTERVAL)
                span -= HALF_INTERVAL;
            if (span > transform_max)
                transform_max = span;
            if (event_edge[i] - closing > service_max)
                service_max = event_edge[i] - closing;
        end
    endfunction

    bit functional_pins = 1'b1;   // the stream and spi_miso follow their functional rules

    task automatic finish_run(input int min_checks);
        if (functional_pins) begin
            check(miso_errors == 0, $sformatf("spi_miso high %0d times outside read data", miso_errors));
            check(stream_invalid == 0, $sformatf("out_valid unknown %0d times after reset", stream_invalid));
            check(hold_errors == 0 && hold_samples > 0,
                  $sformatf("out_data or out_chan changed without out_valid in %0d of %0d cycles", hold_errors,
                            hold_samples));
        end
        if (latency_max >= 0) begin
            figure("latency_cycles", latency_max);
            figure("latency_spread_cycles", latency_max - latency_min);
        end
        if (transform_max >= 0)
            figure("transform_cycles", transform_max);
        if (service_max >= 0)
            figure("band_service_cycles", service_max);
        $display("run %s: %0d checks, %0d errors, %0d edges, %0d stream words, %0d samples timed", test_name, checks,
                 errors, cycle, stream_words, latency_samples);
        if (checks < min_checks)
            $display("ERROR run made %0d checks, fewer than the %0d it needs", checks, min_checks);
        if (errors == 0 && checks >= min_checks)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

`include "tb/lacewing5_tb_runs.sv"

    // RUN SELECTION
    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("bands=%d", num_bands));
        debug_events = $test$plusargs("events");
        ID_VALUE = 32'h4C57_0100 | 32'(num_bands);
        vector_folder = $sformatf("tests/cases/bench%0d/", num_bands);
        note($sformatf("run %s, %0d bands, adc_clk period %0.3f ns", test_name, num_bands, period_ns));
        if (num_bands != 3 && num_bands != 5) begin
            check(1'b0, $sformatf("+bands=%0d: this testbench has expectations for 3 and 5 bands", num_bands));
            finish_run(1);
        end
        if (test_name != "scan")
            power_up_reset();
        case (test_name)
            "workload": run_workload();
            "latency":  run_latency();
            "bands":    run_bands();
            "frames":   run_frames();
            "host":     run_host();
            "resets":   run_resets();
            "scan":     run_scan();
            default: begin
                check(1'b0, $sformatf("unknown run %s", test_name));
                finish_run(1);
            end
        endcase
    end

endmodule
