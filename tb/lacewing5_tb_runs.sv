    // COMMON STEPS

    int unsigned traffic_seed = 32'h1234_5678;

    function automatic int unsigned traffic_next();
        traffic_seed = traffic_seed * 32'd1664525 + 32'd1013904223;
        return traffic_seed >> 8;
    endfunction

    function automatic logic [31:0] loop_word(input bit enable_a, input bit enable_b, input int prop_shift,
                                              input int int_shift);
        return {12'd0, 4'(int_shift), 4'd0, 4'(prop_shift), 6'd0, enable_b, enable_a};
    endfunction

    function automatic real edge_time_ns(input longint edge_index);
        return (2.0 * edge_index - 1.0) * period_ns / 2.0;
    endfunction

    // Seeds the noise so that its first word is captured at target, which must be a channel-A edge.
    task automatic noise_start_at(input longint target, input logic [31:0] seed);
        wait_until_edge(target - 2);
        check(chan_next == 1'b0, $sformatf("noise start at edge %0d is not a channel-A word", target));
        lfsr = seed;
        noise_on = 1'b1;
        noise_edge = target;
    endtask

    // Sets CORE_RESET. The stream outputs drop to 0 at a moment the pins cannot place exactly.
    task automatic core_reset_enter();
        hold_watch = 1'b0;
        reg_write(CONTROL, 32'h1);
        wait_cycles(30);
        hold_data = 16'd0;
        hold_chan = 1'b0;
        hold_watch = 1'b1;
    endtask

    task automatic noise_stop();
        @(negedge adc_clk);
        noise_on = 1'b0;
    endtask

    // Waits until the segment has all its samples, or until the edge limit.
    task automatic segment_wait(input longint limit);
        while (segment_index < segment_head + segment_blocks * BLOCK_SAMPLES && cycle < limit)
            @(negedge adc_clk);
    endtask

    // Reads that touch neither the front end nor the transforms' settings.
    task automatic host_traffic(input longint until_edge);
        logic [31:0] value;
        int unsigned pick;
        while (cycle < until_edge) begin
            pick = traffic_next();
            case (pick % 5)
                0: expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID during traffic");
                1: expect_reg(STATUS, 32'h1, 32'h0, "STATUS.CORE_DOWN during traffic");
                2: reg_read(FREQ_A, value);
                3: spi_read(frame_address(int'(pick % num_bands), int'(pick % 1000)), 3);
                default: spi_read(accum_address(int'(pick % num_bands), int'(pick % 500), 1), 2);
            endcase
            wait_cycles(int'(pick % 40));
        end
    endtask

    task automatic clear_status();
        reg_write(STATUS, 32'h1E);
    endtask

    task automatic expect_status(input logic [31:0] expected, input string what);
        expect_reg(STATUS, 32'h1F, expected, what);
    endtask

    // A read frame at a higher SCK rate, so that word 0 is due before the core can answer.
    task automatic fast_read(input logic [14:0] address, input int count, input real half_ns);
        real saved_half;
        real saved_delay;
        saved_half = sck_half_ns;
        saved_delay = mosi_delay_ns;
        sck_half_ns = half_ns;
        mosi_delay_ns = half_ns * 0.4;
        spi_read(address, count);
        sck_half_ns = saved_half;
        mosi_delay_ns = saved_delay;
    endtask

    // A write frame at a higher SCK rate. The core side takes each word before the next one arrives.
    task automatic fast_write(input logic [14:0] address, input logic [31:0] words[$], input real half_ns);
        real saved_half;
        real saved_delay;
        saved_half = sck_half_ns;
        saved_delay = mosi_delay_ns;
        sck_half_ns = half_ns;
        mosi_delay_ns = half_ns * 0.4;
        spi_write(address, words);
        sck_half_ns = saved_half;
        mosi_delay_ns = saved_delay;
    endtask

    // Interval grid checks on the transform-done events from first_event on. A band-0 transform is
    // expected in every interval from first_band0 to last_interval, and each start_band entry of a
    // host or scheduled transform at offset 8,192 of its interval.
    function automatic void check_transform_events(input int first_event, input longint first_band0,
                                                   input longint last_interval, input int start_band[$]);
        int done[$];
        longint interval;
        longint offset;
        int done_bits;
        for (int k = 0; k <= last_interval; k++)
            done.push_back(0);
        for (int i = first_event; i < event_edge.size(); i++) begin
            done_bits = int'(event_bits[i] & band_bits());
            if (done_bits == 0)
                continue;
            interval = (event_edge[i] - edge0) / INTERVAL;
            offset = event_edge[i] - edge0 - interval * INTERVAL;
            if (interval > last_interval)
                continue;
            if (offset < HALF_INTERVAL) begin
                check(done_bits == 1, $sformatf("interval %0d: transform done 0x%0h in the first half", interval,
                                                done_bits));
                check(interval >= first_band0, $sformatf("band 0 transformed in interval %0d, before %0d",
                                                         interval, first_band0));
                done[interval] |= 1;
            end else begin
                check(start_band[interval] >= 0 && done_bits == (1 << start_band[interval]),
                      $sformatf("interval %0d: transform done 0x%0h in the second half, expected band %0d",
                                interval, done_bits, start_band[interval]));
                done[interval] |= 2;
            end
        end
        for (int k = 0; k <= last_interval; k++) begin
            if (k >= first_band0)
                check(done[k][0], $sformatf("interval %0d: no band-0 transform", k));
            if (start_band[k] >= 0)
                check(done[k][1], $sformatf("interval %0d: no transform of band %0d at offset 8,192", k,
                                            start_band[k]));
        end
    endfunction

    // First interval whose slot follows the storage of band 0's 1,024th live pair, as seen on the
    // stream. Returns -1 when the pair lies too close to a slot to decide.
    function automatic longint first_band0_interval(input int first_pair);
        longint stored;
        longint k;
        if (b_launch.size() < first_pair + 1024)
            return -1;
        stored = b_launch[first_pair + 1023];
        k = (stored - edge0) / INTERVAL;
        while (edge0 + k * INTERVAL + 2 < stored)
            k++;
        if (edge0 + k * INTERVAL + 2 - stored < 4)
            return -1;
        return k;
    endfunction

    // LATENCY
    task automatic run_latency();
        int base;
        longint a0;
        longint ref_edge;
        watchdog_cycles = 64'd80_000;
        load_vectors("latency");
        base = 1;

        // loop open, host traffic over the second half
        pad_reset(1'b0);
        base = segment_begin(base, "open", a0_edge);
        noise_start_at(a0_edge + 512, 32'h0005_2345);
        wait_until_edge(a0_edge + 512 + 80 * 32);
        host_traffic(a0_edge + 6000);
        segment_wait(a0_edge + 7000);
        void'(segment_end());
        noise_stop();

        // loop closed on both channels, then a step of NCO_FREQ_A, after a reset on a channel-B edge
        pad_reset(1'b1);
        a0 = a0_edge;
        base = segment_begin(base, "closed", a0);
        timed_write(a0 + 8, LOOP_CTRL, loop_word(1'b1, 1'b1, 3, 4));
        noise_start_at(a0 + 512, 32'h05BE_EF01);
        timed_write(a0 + 2048, NCO_FREQ_A, 32'h0400_0000);
        segment_wait(a0 + 6000);
        void'(segment_end());
        noise_stop();

        // NCO_FREQ_B, then channel B's loop alone with other gains, host traffic
        pad_reset(1'b0);
        a0 = a0_edge;
        base = segment_begin(base, "gains", a0);
        timed_write(a0 + 8, NCO_FREQ_B, 32'h0123_4567);
        timed_write(a0 + 400, LOOP_CTRL, loop_word(1'b0, 1'b1, 5, 7));
        noise_start_at(a0 + 1024, 32'h5C0F_FEE1);
        wait_until_edge(a0 + 1024 + 40 * 32);
        host_traffic(a0 + 5000);
        segment_wait(a0 + 7000);
        void'(segment_end());
        noise_stop();

        // host core reset, settings back to their reset values
        core_reset_enter();
        wait_cycles(60);
        stream_quiet = 1'b1;
        wait_cycles(100);
        stream_quiet = 1'b0;
        check(stream_quiet_errors == 0 && stream_quiet_samples > 0, "stream not quiet in a host core reset");
        ref_edge = cycle + 2;
        if (channel_at(ref_edge))
            ref_edge++;
        base = segment_begin(base, "core", ref_edge);
        timed_write(ref_edge, CONTROL, 32'h0);
        noise_start_at(ref_edge + 1024, 32'h0005_0777);
        segment_wait(ref_edge + 6000);
        a0 = segment_end();
        edge0 = a0;

        expect_status(32'h0, "STATUS after the latency run");
        finish_run(12);
    endtask

    // WORKLOAD
    task automatic run_workload();
        int base;
        longint a0;
        longint first_band0;
        int start_band[$];
        int next_band;
        logic [31:0] value;
        watchdog_cycles = 64'd260_000;
        load_vectors("workload");
        base = 1;

        pad_reset(1'b0);
        a0 = a0_edge;
        base = segment_begin(base, "workload", a0);
        timed_write(a0 + 8, LOOP_CTRL, loop_word(1'b1, 1'b1, 3, 4));
        noise_start_at(a0 + 512, 32'h5EED_0005);
        reg_write(IRQ_ENABLE, band_bits());
        irq_service_on = 1'b1;
        figure("workload_busy_from_ns", longint'(edge_time_ns(edge0 + 3 * INTERVAL)));

        // a host start in every interval with a free second half, on bands 1 to the top band in turn
        next_band = 1;
        start_band.push_back(-1);
        for (int k = 1; k < 14; k++) begin
            wait_until_edge(edge0 + k * INTERVAL + 1000);
            if (!interval_has_slot(k)) begin
                reg_write(band_ctrl(next_band), START);
                start_band.push_back(next_band);
                next_band = next_band == num_bands - 1 ? 1 : next_band + 1;
            end else begin
                start_band.push_back(-1);
            end
        end
        wait_until_edge(edge0 + 14 * INTERVAL - 200);
        figure("workload_busy_to_ns", longint'(edge_time_ns(cycle)));
        irq_service_on = 1'b0;
        segment_wait(edge0 + 14 * INTERVAL + 2000);
        void'(segment_end());

        first_band0 = first_band0_interval(0);
        check(first_band0 == 3, $sformatf("band 0 should first transform in interval 3, the stream gives %0d",
                                          first_band0));
        check_transform_events(0, first_band0 < 0 ? 3 : first_band0, 13, start_band);
        measure_transforms(0);
        reg_read(IRQ_STATUS, value);
        check((value & (band_bits() << 16)) == 0, $sformatf("IRQ_STATUS 0x%08h: a start was refused", value));
        finish_run(40);
    endtask

    // BANDS
    // Band 4 stores a pair every 2,097,152 edges, so the run lasts until its first pair and holds
    // every band after that. The run checks band 4's first output against the model and, through
    // marker words left past the last stored pair of every band that has not filled its buffer,
    // that each such band stored exactly the model's number of pairs. Band 4's later outputs, a full
    // band-4 buffer and its scheduled transforms need at least 1,024 pairs (about 2.1e9 edges) and
    // are not reached. Bands 2 and 3 are not full either, so their slots must stay unused.
    localparam longint HOLD_OPEN = 129 * INTERVAL + 9000;
    localparam int HOLD_SPACING = 256;
    localparam int MARKER_WORDS = 8;
    localparam int NOT_MARKED = 16'hFFFF;

    function automatic logic [31:0] marker_word(input int band, input int i);
        return 32'hA5C3_0000 | 32'(band << 8) | 32'(i);
    endfunction

    task automatic run_bands();
        int base;
        longint a0;
        longint first_band0;
        longint first_band1;
        int start_band[$];
        int first;
        int length;
        int burst;
        int compared;
        int index;
        int window_first[MAX_BANDS];
        int window_length[MAX_BANDS];
        int window_marker[MAX_BANDS];
        int window_base[MAX_BANDS];
        logic [31:0] band0_words[$];
        logic [31:0] markers[$];
        logic [35:0] expected;
        watchdog_cycles = 64'd2_400_000;
        load_vectors("bands");
        base = 1;

        pad_reset(1'b0);
        a0 = a0_edge;
        base = segment_begin(base, "bands", a0);
        noise_start_at(a0 + 512, 32'hBA4D_0005);
        reg_write(IRQ_ENABLE, band_bits());
        irq_service_on = 1'b1;

        // expected windows, and markers past the last pair of each band that will not fill its buffer
        first_band0 = int'(vectors[base]);
        first_band1 = int'(vectors[base + 1]);
        index = base + 2;
        for (int b = 0; b < num_bands; b++) begin
            window_first[b] = int'(vectors[index]);
            window_length[b] = int'(vectors[index + 1]);
            window_marker[b] = int'(vectors[index + 2]);
            window_base[b] = index + 3;
            index += 3 + window_length[b];
        end
        for (int b = 0; b < num_bands; b++) begin
            if (window_marker[b] == NOT_MARKED)
                continue;
            markers.delete();
            for (int i = 0; i < MARKER_WORDS; i++)
                markers.push_back(marker_word(b, i));
            spi_write(frame_address(b, window_marker[b]), markers);
        end

        // hold every band, band 0 first
        for (int b = 0; b < num_bands; b++)
            timed_write(a0 + HOLD_OPEN + HOLD_SPACING * b, band_ctrl(b), HOLD);
        irq_service_on = 1'b0;
        segment_wait(a0 + HOLD_OPEN + 8000);
        void'(segment_end());

        // frame buffers against the model, oldest word of each window first
        compared = 0;
        for (int b = 0; b < num_bands; b++) begin
            first = window_first[b];
            length = window_length[b];
            check(b < 2 || window_marker[b] != NOT_MARKED,
                  $sformatf("band %0d: the model fills its buffer, so the run no longer checks its pair count", b));
            for (int offset = 0; offset < length; offset += burst) begin
                burst = length - offset;
                if (burst > 32)
                    burst = 32;
                if ((first + offset) % 1024 + burst > 1024)
                    burst = 1024 - (first + offset) % 1024;
                spi_read(frame_address(b, (first + offset) % 1024), burst);
                for (int i = 0; i < burst; i++) begin
                    expected = vectors[window_base[b] + offset + i];
                    if (b == 0)
                        band0_words.push_back(spi_rx[i]);
                    if (!expected[32]) begin
                        compared++;
                        check(spi_rx[i] == expected[31:0],
                              $sformatf("band %0d frame index %0d: 0x%08h, model 0x%08h", b,
                                        (first + offset + i) % 1024, spi_rx[i], expected[31:0]));
                    end
                end
            end
            if (window_marker[b] != NOT_MARKED) begin
                spi_read(frame_address(b, window_marker[b]), MARKER_WORDS);
                for (int i = 0; i < MARKER_WORDS; i++)
                    check(spi_rx[i] == marker_word(b, i),
                          $sformatf("band %0d frame index %0d read 0x%08h: more than the model's %0d pairs stored",
                                    b, window_marker[b] + i, spi_rx[i], window_marker[b]));
                note($sformatf("band %0d stored %0d pairs before its hold", b, window_marker[b]));
            end
        end
        note($sformatf("frame buffers: %0d words compared with the model", compared));
        check(compared > 400, "too few frame-buffer words compared");
        if (num_bands > 4)
            check(window_length[4] >= 1 && window_marker[4] >= 1, "the model gives band 4 no pair in this run");

        // a held band keeps its frame
        length = 1024 - window_first[0] < 32 ? 1024 - window_first[0] : 32;
        spi_read(frame_address(0, window_first[0]), length);
        for (int i = 0; i < length; i++)
            check(spi_rx[i] == band0_words[i], $sformatf("held band 0 index %0d changed to 0x%08h",
                                                         (window_first[0] + i) % 1024, spi_rx[i]));

        // scheduled transforms: band 0 in every interval, band 1 every 16 intervals once full, nothing
        // in the slots of the bands that are not full
        for (longint k = 0; k <= HOLD_OPEN / INTERVAL; k++)
            start_band.push_back((k >= first_band1 && slot_band(k) == 1) ? 1 : -1);
        check(first_band0_interval(0) == first_band0,
              $sformatf("band 0's 1,024th pair on the stream gives interval %0d, the model %0d",
                        first_band0_interval(0), first_band0));
        note($sformatf("model: first scheduled transforms of band 0 and band 1 in intervals %0d and %0d",
                       first_band0, first_band1));
        check_transform_events(0, first_band0, HOLD_OPEN / INTERVAL, start_band);
        measure_transforms(0);
        finish_run(600);
    endtask

    // FRAMES
    function automatic logic [31:0] correction(input int band, input int bin);
        return 32'h4000 + ((bin * 40503 + band * 7919) & 32'h7FFF);
    endfunction

    // Frame word n of a seed: phase A from the LFSR, phase B equal to A plus a term 8 times smaller.
    function automatic logic [31:0] frame_word(inout logic [31:0] state);
        logic signed [15:0] draw_a;
        logic signed [15:0] draw_b;
        logic signed [15:0] phase_a;
        logic [15:0] phase_b;
        state = lfsr_step(state, 16);
        draw_a = state[15:0];
        state = lfsr_step(state, 16);
        draw_b = state[15:0];
        phase_a = draw_a >>> 2;
        phase_b = phase_a + (draw_b >>> 5);
        return {phase_b, phase_a};
    endfunction

    task automatic load_frame(input int band, input logic [31:0] seed);
        logic [31:0] state;
        logic [31:0] words[$];
        state = seed;
        for (int n = 0; n < 1024; n++)
            words.push_back(frame_word(state));
        spi_write(frame_address(band, 0), words);
    endtask

    // Corrections of bins 0 to bin_count - 1 in one burst over both halves. Half-0 words are refused.
    task automatic load_corrections(input int band, input int bin_count);
        logic [31:0] words[$];
        for (int k = 0; k < bin_count; k++) begin
            words.push_back(32'hDEAD_0000 | k);
            words.push_back({correction(band, k)[15:0], 16'hBEEF});
        end
        spi_write(accum_address(band, 0, 0), words);
    endtask

    // Compares bins 0 to bin_count - 1 of a band's sums with the vectors from base.
    task automatic compare_sums(input int band, input int bin_count, input int base, input string what);
        int mismatches;
        mismatches = 0;
        for (int k = 0; k < bin_count; k += 16) begin
            spi_read(accum_address(band, k, 0), 32);
            for (int i = 0; i < 32; i++) begin
                if (spi_rx[i] != vectors[base + 2 * k + i][31:0])
                    mismatches++;
                check(spi_rx[i] == vectors[base + 2 * k + i][31:0] || mismatches > 8,
                      $sformatf("%s: band %0d bin %0d half %0d read 0x%08h, model 0x%08h", what, band, k + i / 2,
                                i % 2, spi_rx[i], vectors[base + 2 * k + i][31:0]));
            end
        end
        check(mismatches == 0, $sformatf("%s: %0d of %0d words differ from the model", what, mismatches,
                                         2 * bin_count));
    endtask

    // Waits for a transform-done event of a band and returns its edge and IRQ_STATUS bits.
    task automatic await_done(input int band, input int first_event, input longint limit,
                              output longint edge_found, output logic [31:0] bits);
        longint index;
        wait_event(transform_done(band), first_event, limit, index);
        check(index >= 0, $sformatf("no transform of band %0d by edge %0d", band, limit));
        edge_found = index >= 0 ? event_edge[index] : -1;
        bits = index >= 0 ? event_bits[index] : 32'h0;
    endtask

    function automatic void check_held_done(input longint done_edge, input string what);
        longint offset;
        if (done_edge >= 0) begin
            offset = (done_edge - edge0) % INTERVAL;
            check(offset == HELD_DONE_OFFSET, $sformatf("%s: irq edge at offset %0d of its interval, expected %0d",
                                                        what, offset, HELD_DONE_OFFSET));
        end
    endfunction

    // The top band (4, or 2 on a three-band build) is averaged over the target and restarted, and band 1
    // gets one pass over the bins with written corrections. Band 3 of a five-band build is never
    // transformed here, so its sums show an engine write that reached the wrong accumulator.
    task automatic run_frames();
        int base;
        int top;
        int idle;
        logic [31:0] scale[MAX_BANDS];
        int target;
        int partial;
        logic [31:0] seed[MAX_BANDS];
        logic [31:0] value;
        logic [31:0] old_word;
        logic [31:0] bits;
        logic [31:0] sat_flags;
        logic [31:0] window[$];
        logic [31:0] idle_sums[$];
        logic [31:0] restart_scale;
        logic [31:0] both;
        longint done_edge;
        longint interval;
        longint run_interval;
        longint expected_interval;
        int top_base;
        int partial_base;
        int first_event;
        watchdog_cycles = 64'd1_300_000;
        load_vectors("frames");
        top = num_bands - 1;
        idle = num_bands > 4 ? 3 : -1;
        scale[top] = vectors[0][31:0];
        scale[1] = vectors[1][31:0];
        target = int'(vectors[2]);
        partial = int'(vectors[3]);
        seed[top] = vectors[4][31:0];
        seed[1] = vectors[5][31:0];
        restart_scale = vectors[6][31:0];
        for (int n = 0; n < 512; n++)
            window.push_back(vectors[7 + n][31:0]);
        top_base = 7 + 512;
        partial_base = top_base + 1 + 4 * 512;
        both = transform_done(top) | transform_done(1);

        pad_reset(1'b0);
        noise_start_at(a0_edge + 512, 32'h0F0F_0005);
        reg_write(IRQ_ENABLE, both * 32'h0101_0101);
        irq_service_on = 1'b1;

        // a start made after the slot of interval 1 takes the next second half that no band holds,
        // which is interval 3 with band 4 and interval 2 without it
        reg_write(band_ctrl(top), HOLD);
        expected_interval = 2;
        while (interval_has_slot(expected_interval))
            expected_interval++;
        wait_until_edge(edge0 + INTERVAL + HALF_INTERVAL + 300);
        first_event = event_edge.size();
        reg_write(band_ctrl(top), HOLD | START);
        await_done(top, first_event, cycle + 4 * INTERVAL, done_edge, bits);
        check_held_done(done_edge, $sformatf("band %0d start after the slot of interval 1", top));
        run_interval = (done_edge - edge0) / INTERVAL;
        check(run_interval == expected_interval,
              $sformatf("band %0d start made in interval 1 ran in interval %0d, expected %0d", top, run_interval,
                        expected_interval));

        // held bands loaded by the host
        reg_write(band_ctrl(1), HOLD);
        reg_write(band_scale(top), scale[top]);
        reg_write(band_scale(1), scale[1]);
        expect_reg(band_scale(top), 32'hFFFF_FFFF, scale[top], "BAND_SCALE of the top band");
        spi_write(WINDOW_BASE, window);
        reg_read(accum_address(top, 5, 0), old_word);
        load_corrections(top, 512);
        load_corrections(1, partial);
        expect_status(32'h8, "STATUS.ACCUM_REFUSED after half-0 writes");
        clear_status();
        expect_reg(accum_address(top, 5, 0), 32'hFFFF_FFFF, old_word, "refused half-0 write of bin 5");
        expect_reg(accum_address(top, 5, 1), 32'hFFFF_0000, {correction(top, 5)[15:0], 16'h0}, "correction of bin 5");
        load_frame(top, seed[top]);
        load_frame(1, seed[1]);
        value = seed[top];
        expect_reg(frame_address(top, 0), 32'hFFFF_FFFF, frame_word(value), "first word of the held top-band frame");
        expect_reg(WINDOW_BASE + 15'd511, 32'hFFFF_FFFF, window[511], "window word 511");

        // sums of the idle band, which no transform of this run may change
        if (idle >= 0) begin
            spi_read(accum_address(idle, 0, 0), 8);
            idle_sums = spi_rx;
        end

        // top band: restart, a start that waits out a slot interval, a refused second start
        reg_write(band_target(top), target);
        reg_write(band_ctrl(top), HOLD | RESTART);
        interval = (cycle - edge0) / INTERVAL + 1;
        while (!interval_has_slot(interval + 1) || interval_has_slot(interval))
            interval++;
        wait_until_edge(edge0 + interval * INTERVAL + HALF_INTERVAL + 300);
        first_event = event_edge.size();
        reg_write(band_ctrl(top), HOLD | START);
        reg_write(band_ctrl(top), HOLD | START);
        expect_reg(band_status(top), 32'h3_0000, 32'h3_0000, "start and restart pending");
        await_done(top, first_event, cycle + 3 * INTERVAL, done_edge, bits);
        check_held_done(done_edge, "top band first pass");
        run_interval = (done_edge - edge0) / INTERVAL;
        check(run_interval == interval + 2 && done_edge - edge0 - run_interval * INTERVAL > HALF_INTERVAL,
              $sformatf("start made in interval %0d ran in interval %0d, expected %0d after its slot interval",
                        interval, run_interval, interval + 2));
        sat_flags = bits & saturated(top);
        check(event_seen(start_refused(top), first_event), "second start while one waited was not refused");
        expect_reg(band_status(top), 32'h3_FFFF, 32'h1, "top band after its first pass");
        for (int n = 1; n < target; n++) begin
            first_event = event_edge.size();
            reg_write(band_ctrl(top), HOLD | START);
            await_done(top, first_event, cycle + 3 * INTERVAL, done_edge, bits);
            check_held_done(done_edge, $sformatf("top band pass %0d", n + 1));
            sat_flags |= bits & saturated(top);
            if (n == target - 1)
                check((bits & average_done(top)) != 0, "AVERAGE_DONE did not come with the last pass");
            else
                check((bits & average_done(top)) == 0, "AVERAGE_DONE before the target");
        end

        // Read before the next band-0 pass ends, so that a band-0 write cannot hide one of the top band.
        if (idle >= 0) begin
            spi_read(accum_address(idle, 0, 0), 8);
            for (int i = 0; i < 8; i++)
                check(spi_rx[i] == idle_sums[i],
                      $sformatf("band %0d bin %0d half %0d changed by a transform of band %0d: 0x%08h", idle, i / 2,
                                i % 2, top, spi_rx[i]));
        end
        expect_reg(band_status(top), 32'h3_FFFF, target, "top band frame count at the target");
        check((sat_flags != 0) == ((vectors[top_base] & 36'h7) != 0) && event_seen(average_done(top), 0),
              $sformatf("top band SATURATED %0d over the averaged passes, model flags 0x%0h", sat_flags != 0,
                        vectors[top_base]));
        compare_sums(top, 512, top_base + 1, "top band sums at the target");

        // band 1: one pass with restart, only the bins with written corrections
        first_event = event_edge.size();
        reg_write(band_ctrl(1), HOLD | RESTART | START);
        await_done(1, first_event, cycle + 3 * INTERVAL, done_edge, bits);
        check_held_done(done_edge, "band 1 pass");
        compare_sums(1, partial, partial_base + 1, "band 1 sums");
        compare_sums(top, 32, top_base + 1, "top band sums after a band-1 pass");

        // top band restarted with a scaling that saturates: the next pass writes in place
        reg_write(band_scale(top), restart_scale);
        first_event = event_edge.size();
        reg_write(band_ctrl(top), HOLD | RESTART | START);
        await_done(top, first_event, cycle + 3 * INTERVAL, done_edge, bits);
        check_held_done(done_edge, "top band restart pass");
        check(((bits & saturated(top)) != 0) == vectors[top_base][3], "top band SATURATED after the restart pass");
        expect_reg(band_status(top), 32'hFFFF, 32'h1, "top band frame count after a restart");
        compare_sums(top, 32, top_base + 1 + 2 * 512, "top band sums after a restart");

        // release: the top band must store 1,024 live pairs before its next scheduled transform
        reg_write(band_ctrl(top), 32'h0);
        wait_cycles(2 * INTERVAL);
        irq_service_on = 1'b0;
        begin
            int late_events;
            late_events = 0;
            for (int i = 0; i < event_edge.size(); i++)
                if (event_edge[i] > done_edge && (event_bits[i] & transform_done(top)) != 0)
                    late_events++;
            check(late_events == 0, "top band transformed after its hold release with fewer than 1,024 pairs");
        end
        finish_run(40);
    endtask

    // HOST
    // Frame and correction words that tell every band, index and bin apart.
    function automatic logic [31:0] host_frame_word(input int band, input int index);
        return 32'h1000_0000 * (band + 1) + 32'h0001_0001 * index;
    endfunction

    function automatic logic [15:0] host_correction(input int band, input int bin);
        return 16'h1111 * 16'(band + 1) ^ 16'(bin);
    endfunction

    // Addresses that no build maps, then those of the bands that this build does not have.
    task automatic unmapped_addresses(output logic [14:0] list[$]);
        list.delete();
        list.push_back(15'h005);
        list.push_back(15'h00E);
        list.push_back(15'h024);
        list.push_back(15'h0100);
        list.push_back(15'h0FFF);
        list.push_back(15'h3200);
        list.push_back(15'h3FFF);
        list.push_back(15'h4000);
        list.push_back(15'h4FFF);
        list.push_back(15'h5400);
        list.push_back(15'h57FF);
        list.push_back(15'h5800);
        list.push_back(15'h5FFF);
        list.push_back(15'h6400);
        list.push_back(15'h6C00);
        list.push_back(15'h6FFF);
        list.push_back(15'h7000);
        list.push_back(15'h7FFF);
        if (num_bands < 5) begin
            for (int i = 0; i < 4; i++)
                list.push_back(15'h020 + 15'(i));
            list.push_back(15'h5000);
            list.push_back(15'h5001);
            list.push_back(15'h53FF);
            list.push_back(15'h6000);
            list.push_back(15'h6001);
            list.push_back(15'h63FF);
        end
        if (num_bands < 4) begin
            for (int i = 0; i < 4; i++)
                list.push_back(15'h01C + 15'(i));
            list.push_back(15'h1C00);
            list.push_back(15'h1FFF);
            list.push_back(15'h2C00);
            list.push_back(15'h2C01);
            list.push_back(15'h2FFF);
        end
    endtask

    task automatic run_host();
        logic [31:0] value;
        logic [31:0] old_word;
        logic [31:0] words[$];
        logic [14:0] unmapped[$];
        logic [31:0] half0[MAX_BANDS];
        longint interval;
        longint slot_edge;
        longint done_edge;
        logic [31:0] bits;
        int first_event;
        int top;
        watchdog_cycles = 64'd500_000;
        top = num_bands - 1;

        pad_reset(1'b0);
        noise_start_at(a0_edge + 512, 32'h4057_0005);
        wait_cycles(10);

        // reset values
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after reset");
        expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
        expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reset");
        expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reset");
        expect_reg(NCO_FREQ_A, 32'hFFFF_FFFF, 32'h0, "NCO_FREQ_A after reset");
        expect_reg(NCO_FREQ_B, 32'hFFFF_FFFF, 32'h0, "NCO_FREQ_B after reset");
        expect_reg(LOOP_CTRL, 32'hFFFF_FFFF, 32'h0, "LOOP_CTRL after reset");
        expect_reg(FREQ_A, 32'hFFFF_FFFF, 32'h0, "FREQ_A after reset");
        expect_reg(FREQ_B, 32'hFFFF_FFFF, 32'h0, "FREQ_B after reset");
        for (int b = 0; b < num_bands; b++) begin
            expect_reg(band_ctrl(b), 32'hFFFF_FFFF, 32'h0, $sformatf("BAND_CTRL of band %0d after reset", b));
            expect_reg(band_target(b), 32'hFFFF_FFFF, 32'h0, $sformatf("BAND_TARGET of band %0d after reset", b));
            expect_reg(band_scale(b), 32'hFFFF_FFFF, SCALE_RESET, $sformatf("BAND_SCALE of band %0d after reset", b));
            expect_reg(band_status(b), 32'hFFFF_FFFF, 32'h0, $sformatf("BAND_STATUS of band %0d after reset", b));
        end
        expect_status(32'h0, "STATUS after the reset values");

        // every writable register, each band with its own words
        for (int pattern = 0; pattern < 2; pattern++) begin
            value = pattern == 0 ? 32'hA5A5_5A5A : 32'h5A5A_A5A5;
            reg_write(IRQ_ENABLE, value);
            expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, value & irq_enable_mask(), "IRQ_ENABLE read back");
            reg_write(IRQ_ENABLE, ~value);
            expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, ~value & irq_enable_mask(), "IRQ_ENABLE read back inverted");
            words.delete();
            words.push_back(value);
            words.push_back(~value);
            words.push_back(value ^ 32'h0F0F_0000);
            spi_write(NCO_FREQ_A, words);
            spi_read(NCO_FREQ_A, 3);
            check(spi_rx[0] == value && spi_rx[1] == ~value && spi_rx[2] == (value ^ 32'h0F0F_0000),
                  $sformatf("NCO_FREQ_A, NCO_FREQ_B, LOOP_CTRL burst read 0x%08h 0x%08h 0x%08h", spi_rx[0],
                            spi_rx[1], spi_rx[2]));
            for (int b = 0; b < num_bands; b++) begin
                reg_write(band_ctrl(b), (value ^ b) & 32'hFFFF_FFF9);
                reg_write(band_target(b), value ^ (b << 4));
                reg_write(band_scale(b), value ^ (b << 8));
            end
            for (int b = 0; b < num_bands; b++) begin
                expect_reg(band_ctrl(b), 32'hFFFF_FFFF, (value ^ b) & 32'h1, $sformatf("BAND_CTRL of band %0d", b));
                expect_reg(band_target(b), 32'hFFFF_FFFF, (value ^ (b << 4)) & 32'hFFFF,
                           $sformatf("BAND_TARGET of band %0d", b));
                expect_reg(band_scale(b), 32'hFFFF_FFFF, value ^ (b << 8), $sformatf("BAND_SCALE of band %0d", b));
            end
            expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, ~value & irq_enable_mask(), "IRQ_ENABLE kept over other writes");
        end
        for (int b = 0; b < num_bands; b++)
            reg_write(band_target(b), 32'h0);
        reg_write(LOOP_CTRL, 32'hFFFF_FFFC);
        expect_reg(FREQ_A, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "FREQ_A follows NCO_FREQ_A with the loop open");
        expect_reg(FREQ_B, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "FREQ_B follows NCO_FREQ_B with the loop open");
        reg_write(LOOP_CTRL, 32'h0);
        reg_write(IRQ_ENABLE, 32'h0);
        expect_reg(STATUS, 32'h1F, 32'h0, "STATUS after register writes");

        // read-only registers
        reg_write(ID, 32'h0);
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        expect_status(32'h4, "BAD_ADDRESS after a write to ID");
        clear_status();
        expect_status(32'h0, "BAD_ADDRESS cleared by writing 1");
        reg_write(band_status(top), 32'hFFFF_FFFF);
        expect_status(32'h4, "BAD_ADDRESS after a write to BAND_STATUS of the top band");
        clear_status();

        // every memory of every band, with the bands held so that no pair is written
        for (int b = 0; b < num_bands; b++)
            reg_write(band_ctrl(b), HOLD);
        for (int b = 0; b < num_bands; b++) begin
            words.delete();
            for (int i = 0; i < 10; i++)
                words.push_back(host_frame_word(b, 1 << i));
            for (int i = 0; i < 10; i++)
                spi_write(frame_address(b, 1 << i), words[i:i]);
            words.delete();
            for (int i = 0; i < 5; i++)
                words.push_back(host_frame_word(b, 1019 + i));
            spi_write(frame_address(b, 1019), words);
            words.delete();
            words.push_back(host_frame_word(b, 0));
            spi_write(frame_address(b, 0), words);
            for (int i = 0; i < 9; i++)
                reg_write(accum_address(b, 1 << i, 1), {host_correction(b, 1 << i), 16'hFFFF});
            reg_write(accum_address(b, 0, 1), {host_correction(b, 0), 16'hFFFF});
            reg_read(accum_address(b, 511, 0), half0[b]);
            reg_write(accum_address(b, 511, 0), ~half0[b]);
            expect_status(32'h8, $sformatf("ACCUM_REFUSED after a half-0 write of band %0d", b));
            clear_status();
        end
        if (num_bands > 4) begin
            logic [31:0] late_words[$];
            for (int i = 0; i < 4; i++)
                late_words.push_back(32'h3100_0000 + i);
            spi_write(frame_address(4, 100), late_words);
        end else begin
            logic [31:0] late_words[$];
            for (int i = 0; i < 4; i++)
                late_words.push_back(32'h3100_0000 + i);
            spi_write(frame_address(top, 100), late_words);
        end

        // unmapped addresses: no effect, zero read, BAD_ADDRESS from the write and from the read
        unmapped_addresses(unmapped);
        foreach (unmapped[i]) begin
            reg_write(unmapped[i], 32'hFFFF_FFFF);
            expect_status(32'h4, $sformatf("BAD_ADDRESS after a write to unmapped 0x%04h", unmapped[i]));
            clear_status();
            expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
            expect_status(32'h4, $sformatf("BAD_ADDRESS after a read of unmapped 0x%04h", unmapped[i]));
            clear_status();
        end
        expect_status(32'h0, "BAD_ADDRESS cleared after the unmapped addresses");

        // a read frame that runs from the top band's last frame word into unmapped space
        spi_read(frame_address(top, 1023), 3);
        check(spi_rx[0] == host_frame_word(top, 1023) && spi_rx[1] == 32'h0 && spi_rx[2] == 32'h0,
              $sformatf("read from the top band's index 1,023 on: 0x%08h 0x%08h 0x%08h", spi_rx[0], spi_rx[1],
                        spi_rx[2]));
        expect_status(32'h0, "later words of a read frame set no flag");

        // the memories of every band after all writes, so that an alias between bands shows
        for (int b = 0; b < num_bands; b++) begin
            for (int i = 0; i < 10; i++)
                expect_reg(frame_address(b, 1 << i), 32'hFFFF_FFFF, host_frame_word(b, 1 << i),
                           $sformatf("frame buffer %0d index %0d", b, 1 << i));
            expect_reg(frame_address(b, 0), 32'hFFFF_FFFF, host_frame_word(b, 0), $sformatf("frame buffer %0d index 0", b));
            spi_read(frame_address(b, 1019), 5);
            for (int i = 0; i < 5; i++)
                check(spi_rx[i] == host_frame_word(b, 1019 + i),
                      $sformatf("frame buffer %0d burst word %0d read 0x%08h", b, 1019 + i, spi_rx[i]));
            for (int i = 0; i < 9; i++)
                expect_reg(accum_address(b, 1 << i, 1), 32'hFFFF_0000, {host_correction(b, 1 << i), 16'h0},
                           $sformatf("correction of band %0d bin %0d", b, 1 << i));
            expect_reg(accum_address(b, 0, 1), 32'hFFFF_0000, {host_correction(b, 0), 16'h0},
                       $sformatf("correction of band %0d bin 0", b));
            expect_reg(accum_address(b, 511, 0), 32'hFFFF_FFFF, half0[b], $sformatf("band %0d half-0 write refused", b));
        end
        expect_status(32'h0, "STATUS after the memory reads");

        // window
        words.delete();
        for (int n = 0; n < 9; n++)
            words.push_back(32'hFFFF_0000 | (16'h1 << n) | n);
        for (int n = 0; n < 9; n++)
            spi_write(WINDOW_BASE + 15'(1 << n), words[n:n]);
        for (int n = 0; n < 9; n++)
            expect_reg(WINDOW_BASE + 15'(1 << n), 32'hFFFF_FFFF, words[n] & 32'hFFFF, $sformatf("window word %0d", 1 << n));
        spi_write(WINDOW_BASE + 15'd300, words);
        spi_read(WINDOW_BASE + 15'd300, 9);
        for (int n = 0; n < 9; n++)
            check(spi_rx[n] == (words[n] & 32'hFFFF), $sformatf("window burst word %0d", n));

        // a burst written at 100 MHz SCK into the top band
        begin
            logic [31:0] fast_words[$];
            for (int i = 0; i < 4; i++)
                fast_words.push_back(32'h5EC0_0000 ^ (32'h0101_0101 << i));
            fast_write(frame_address(top, 600), fast_words, 5.0);
            spi_read(frame_address(top, 600), 4);
            for (int i = 0; i < 4; i++)
                check(spi_rx[i] == fast_words[i], $sformatf("word %0d of a burst written at 100 MHz read 0x%08h", i,
                                                            spi_rx[i]));
        end

        // collisions with the engine: a transform of the top band while the host works on its memories
        reg_write(IRQ_ENABLE, start_refused(top) | average_done(top) | transform_done(top));
        irq_service_on = 1'b1;
        interval = (cycle - edge0) / INTERVAL + 1;
        while (interval_has_slot(interval))
            interval++;
        slot_edge = edge0 + interval * INTERVAL + HALF_INTERVAL;
        wait_until_edge(slot_edge - 3000);
        first_event = event_edge.size();
        reg_write(band_ctrl(top), HOLD | START | RESTART);
        reg_write(band_ctrl(top), HOLD | START);
        expect_reg(band_status(top), 32'h1_0000, 32'h1_0000, "START_PENDING while the start waits");
        wait_until_edge(slot_edge + 100);
        for (int i = 0; i < 12; i++) begin
            int n;
            n = int'(traffic_next() % 1024);
            spi_read(frame_address(top, 1 << (n % 10)), 1);
            check(spi_rx[0] == host_frame_word(top, 1 << (n % 10)),
                  $sformatf("frame read during a transform, index %0d: 0x%08h", 1 << (n % 10), spi_rx[0]));
            spi_read(WINDOW_BASE + 15'(1 << (n % 9)), 1);
            check(spi_rx[0] == (words[n % 9] & 32'hFFFF), "window read during a transform");
            reg_write(accum_address(top, 256 + (n % 200), 1), {16'(n), 16'h0});
            expect_reg(accum_address(top, 256 + (n % 200), 1), 32'hFFFF_0000, {16'(n), 16'h0},
                       "correction written during a transform");
        end
        await_done(top, first_event, slot_edge + INTERVAL, done_edge, bits);
        check_held_done(done_edge, "top band host start");
        check(event_seen(start_refused(top), first_event), "second START while one waited was not refused");
        expect_reg(band_status(top), 32'h3_FFFF, 32'h1, "one pass counted for two starts");
        irq_service_on = 1'b0;

        // irq follows IRQ_STATUS and IRQ_ENABLE
        reg_read(IRQ_STATUS, value);
        reg_write(IRQ_STATUS, value);
        wait_cycles(5);
        check(irq === 1'b0, "irq high after IRQ_STATUS cleared");
        reg_write(IRQ_ENABLE, 32'h0);
        reg_write(band_ctrl(top), HOLD | START);
        reg_write(band_ctrl(top), HOLD | START);
        wait_cycles(10);
        check(irq === 1'b0, "irq high with its event disabled");

        // let the waiting start run, then clear all but START_REFUSED
        value = 32'h1_0000;
        while (value[16] && cycle < slot_edge + 4 * INTERVAL)
            reg_read(band_status(top), value);
        check(!value[16], "START_PENDING of the top band did not clear");
        wait_cycles(INTERVAL / 2);
        reg_write(IRQ_STATUS, ~start_refused(top));
        expect_reg(IRQ_STATUS, 32'hFFFF_FFFF, start_refused(top), "START_REFUSED of the top band alone, kept while disabled");
        reg_write(IRQ_ENABLE, irq_enable_mask() & ~start_refused(top));
        wait_cycles(5);
        check(irq === 1'b0, "irq high with every other event enabled");
        reg_write(IRQ_ENABLE, start_refused(top));
        wait_cycles(5);
        check(irq === 1'b1, "irq low with a pending enabled event");
        reg_write(band_target(0), 32'h0);
        wait_cycles(5);
        check(irq === 1'b1, "irq fell after a write to another register");
        expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, start_refused(top), "IRQ_ENABLE after a write to another register");
        reg_write(IRQ_STATUS, irq_enable_mask() & ~start_refused(top));
        wait_cycles(5);
        check(irq === 1'b1, "irq fell after clearing the other events");
        reg_write(IRQ_STATUS, start_refused(top));
        wait_cycles(5);
        check(irq === 1'b0, "irq high after its only event cleared");

        // frame count and RESTART of every band: one pass, then a restart clears the count and waits
        reg_write(IRQ_ENABLE, band_bits());
        irq_service_on = 1'b1;
        for (int b = 0; b < num_bands; b++) begin
            logic [31:0] counted;
            reg_read(band_status(b), counted);
            first_event = event_edge.size();
            reg_write(band_ctrl(b), HOLD | START);
            await_done(b, first_event, cycle + 3 * INTERVAL, done_edge, bits);
            check_held_done(done_edge, $sformatf("band %0d host start", b));
            expect_reg(band_status(b), 32'h3_FFFF, (counted & 32'hFFFF) + 1, $sformatf("band %0d frame count after a pass", b));
            reg_write(band_ctrl(b), HOLD | RESTART);
            expect_reg(band_status(b), 32'h3_FFFF, 32'h2_0000, $sformatf("band %0d count cleared and restart pending", b));
        end
        irq_service_on = 1'b0;
        reg_write(IRQ_ENABLE, 32'h0);
        reg_read(IRQ_STATUS, value);
        reg_write(IRQ_STATUS, value);

        // refused accesses while the core is down
        reg_write(NCO_FREQ_A, 32'h1357_9BDF);
        core_reset_enter();
        expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL.CORE_RESET");
        expect_status(32'h1, "CORE_DOWN");
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID in a core reset");
        expect_reg(NCO_FREQ_A, 32'hFFFF_FFFF, 32'h0, "core register read in a core reset");
        expect_status(32'h3, "REFUSED after a core register read");
        reg_write(STATUS, 32'h2);
        expect_status(32'h1, "REFUSED cleared, CORE_DOWN kept");
        reg_write(band_ctrl(top), 32'h0);
        expect_status(32'h3, "REFUSED after a write to BAND_CTRL of the top band");
        reg_write(STATUS, 32'h2);
        reg_write(NCO_FREQ_B, 32'h1);
        spi_read(frame_address(top, 1), 1);
        check(spi_rx[0] == 32'h0, "top-band memory read in a core reset");
        expect_status(32'h3, "REFUSED after a top-band memory read");
        reg_write(STATUS, 32'h2);
        reg_write(accum_address(top, 1, 1), 32'hFFFF_0000);
        expect_status(32'h3, "REFUSED after a top-band correction write");
        reg_write(STATUS, 32'h2);
        reg_write(num_bands > 4 ? 15'h5400 : frame_address(num_bands, 0), 32'h0);
        expect_status(32'h5, "BAD_ADDRESS, not REFUSED, for a band that the build does not have");
        reg_write(STATUS, 32'h4);
        expect_status(32'h1, "flags cleared, CORE_DOWN kept");
        reg_write(CONTROL, 32'h0);
        expect_status(32'h0, "core up after CORE_RESET cleared");
        expect_reg(NCO_FREQ_A, 32'hFFFF_FFFF, 32'h0, "NCO_FREQ_A at its reset value after a core reset");
        expect_reg(NCO_FREQ_B, 32'hFFFF_FFFF, 32'h0, "refused write in a core reset had no effect");
        expect_reg(band_ctrl(top), 32'hFFFF_FFFF, 32'h0, "BAND_CTRL of the top band at its reset value");
        expect_reg(frame_address(top, 2), 32'hFFFF_FFFF, host_frame_word(top, 2), "top-band frame kept by a core reset");
        expect_reg(accum_address(top, 1, 1), 32'hFFFF_0000, {host_correction(top, 1), 16'h0},
                   "refused correction write in a core reset had no effect");

        // late reads: word 0 is due before the core can answer, later words are right or zero
        fast_read(frame_address(top, 100), 4, 2.5);
        check(spi_rx[0] == 32'h0, $sformatf("late first word read 0x%08h, not zero", spi_rx[0]));
        for (int i = 1; i < 4; i++)
            check(spi_rx[i] == 32'h0 || spi_rx[i] == 32'h3100_0000 + i,
                  $sformatf("late frame word %0d read 0x%08h, neither right nor zero", i, spi_rx[i]));
        expect_status(32'h10, "LATE_READ after a late word");
        clear_status();
        expect_status(32'h0, "LATE_READ cleared");
        spi_read(frame_address(top, 100), 4);
        for (int i = 0; i < 4; i++)
            check(spi_rx[i] == 32'h3100_0000 + i, $sformatf("word %0d at 25 MHz after late reads: 0x%08h", i, spi_rx[i]));
        expect_status(32'h0, "no late read at 25 MHz");
        finish_run(300);
    endtask

    // RESETS
    // One noise sequence runs through all three resets, and the bench keeps the schedule of
    // edges that the model assumed.
    localparam longint SECOND_RESET = 28001;   // from the first release to the second
    localparam longint CORE_RESET_OPEN = 27000; // from the second a0 to the frame that ends the core reset

    task automatic run_resets();
        int base;
        longint noise_first;
        longint release_edge;
        longint a0;
        longint ref_edge;
        logic [31:0] value;
        logic [31:0] words[$];
        longint first_band0;
        int start_band[$];
        int first_event;
        int top;
        watchdog_cycles = 64'd200_000;
        top = num_bands - 1;
        load_vectors("resets");
        base = 1;

        // pad reset with the noise already running, and a frame 20 ns after the release
        pad_reset_assert();
        noise_start(32'h05DE_C0DE);
        noise_first = noise_edge;
        base = segment_begin(base, "pad", noise_first + 64);
        pad_reset_release(noise_first + 60);
        check(a0_edge == noise_first + 64, "first reset release off its schedule");
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "ID read 20 ns after rst_n rose");

        // SPI frame logic reset by spi_cs_n in mid-word, with the stream running
        reg_write(NCO_FREQ_B, 32'h0);
        words.delete();
        words.push_back(32'h0101_0101);
        words.push_back(32'h0202_0202);
        spi_write_cut(IRQ_ENABLE, words, 31);
        expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0101_0101 & irq_enable_mask(), "complete word of a cut frame");
        words.delete();
        words.push_back(32'hFFFF_FFFF);
        spi_write_cut(band_target(top), words, 12);
        expect_reg(band_target(top), 32'hFFFF_FFFF, 32'h0, "cut word wrote nothing");
        spi_acquire();
        spi_open();
        begin
            logic [31:0] ignored;
            spi_shift(9, 32'h0, 1'b1, ignored);
        end
        spi_close();
        expect_reg(ID, 32'hFFFF_FFFF, ID_VALUE, "read after a frame cut in its header");

        segment_wait(a0_edge + 3000);
        void'(segment_end());

        // pad reset in mid-traffic: a write frame, a host-started transform and the stream all run
        release_edge = reset_edge + SECOND_RESET;
        reg_write(band_ctrl(top), HOLD | START);
        wait_until_edge(release_edge - 1200);
        words.delete();
        words.push_back(32'h2468_ACE0);
        words.push_back(32'h1357_9BDF);
        fork
            spi_write(NCO_FREQ_A, words);
            begin
                wait_until_edge(release_edge - 1100);
                pad_reset_assert();
                stream_quiet = 1'b1;
                wait_cycles(2);
                check(irq === 1'b0 && spi_miso === 1'b0, "irq or spi_miso high in a pad reset");
            end
        join
        spi_read(ID, 1);
        check(spi_rx[0] == 32'h0, $sformatf("read 0x%08h from ID with rst_n low", spi_rx[0]));
        base = segment_begin(base, "pad_mid", release_edge + 5);
        wait_cycles(400);
        stream_quiet = 1'b0;
        check(stream_quiet_errors == 0 && stream_quiet_samples > 300, "stream not quiet in a pad reset");
        pad_reset_release(release_edge);
        check(a0_edge == noise_first + 28066, "second reset release off its schedule");
        expect_reg(CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after rst_n");
        reg_write(ID, 32'h0);
        clear_status();
        reg_write(ID, 32'h0);
        segment_wait(a0_edge + 3000);
        void'(segment_end());

        // host core reset during a transform: memories kept, STATUS kept, settings reset
        reg_write(band_ctrl(top), HOLD);
        words.delete();
        for (int i = 0; i < 8; i++)
            words.push_back(32'hC0DE_0000 + i);
        spi_write(WINDOW_BASE + 15'd100, words);
        spi_write(frame_address(top, 40), words);
        reg_write(accum_address(top, 7, 1), 32'h7777_0000);
        reg_write(IRQ_ENABLE, band_bits());
        reg_write(band_ctrl(top), HOLD);
        reg_write(band_ctrl(1), HOLD | START);
        reg_write(NCO_FREQ_B, 32'h0000_1000);
        ref_edge = a0_edge + CORE_RESET_OPEN;
        wait_until_edge(a0_edge + CORE_RESET_OPEN - 2000);
        core_reset_enter();
        stream_quiet_errors = 0;
        stream_quiet_samples = 0;
        wait_cycles(50);
        stream_quiet = 1'b1;
        expect_status(32'h5, "CORE_DOWN with the BAD_ADDRESS flag kept");
        expect_reg(NCO_FREQ_B, 32'hFFFF_FFFF, 32'h0, "refused read in a core reset");
        base = segment_begin(base, "core", ref_edge);
        spi_acquire();
        wait_until_edge(ref_edge - 10);
        stream_quiet = 1'b0;
        check(stream_quiet_errors == 0 && stream_quiet_samples > 100, "stream not quiet in a host core reset");
        spi_busy = 1'b0;
        timed_write(ref_edge, CONTROL, 32'h0);
        first_event = event_edge.size();
        irq_service_on = 1'b1;
        expect_reg(NCO_FREQ_B, 32'hFFFF_FFFF, 32'h0, "NCO_FREQ_B back to 0 after a core reset");
        expect_reg(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE back to 0 after a core reset");
        spi_read(WINDOW_BASE + 15'd100, 8);
        for (int i = 0; i < 8; i++)
            check(spi_rx[i] == ((32'hC0DE_0000 + i) & 32'hFFFF), "window kept by a core reset");
        spi_read(frame_address(top, 40), 8);
        for (int i = 0; i < 8; i++)
            check(spi_rx[i] == 32'hC0DE_0000 + i, "top-band frame kept by a core reset");
        expect_reg(accum_address(top, 7, 1), 32'hFFFF_0000, 32'h7777_0000, "top-band correction kept by a core reset");
        reg_write(IRQ_ENABLE, band_bits());
        segment_wait(ref_edge + 5000);
        a0 = segment_end();
        if (a0 >= 0)
            edge0 = channel_at(a0 - 1) ? a0 - 1 : a0;

        // after the core reset the interrupted transform is gone, and band 0 waits for 1,024 live pairs
        wait_until_edge(edge0 + 3 * INTERVAL + 7600);
        irq_service_on = 1'b0;
        for (int k = 0; k <= 3; k++)
            start_band.push_back(-1);
        begin
            int first_pair;
            first_pair = 0;
            foreach (b_launch[i])
                if (b_launch[i] < edge0)
                    first_pair = i + 1;
            first_band0 = first_band0_interval(first_pair);
        end
        check(first_band0 == 3, $sformatf("band 0 first transformed in interval %0d after a core reset", first_band0));
        check_transform_events(first_event, 3, 3, start_band);
        measure_transforms(first_event);
        finish_run(45);
    endtask

    // SCAN
    // The RTL has no scan flops, so there each chain is its scan mux alone and shows a delay of 0.
    localparam int SCAN_CHAINS = 9;
    localparam int SCAN_MAX_DELAY = 1000;
    localparam int SCAN_WINDOW = 600;
    localparam int SCAN_CYCLES = SCAN_MAX_DELAY + SCAN_WINDOW;
    localparam real SCAN_HALF_NS = 20.0;
    localparam int SCAN_CS_PULSE = 1100;   // shift cycle at which spi_cs_n is raised for eight cycles

    // A register read is acknowledged on the fifth adc_clk edge after its request toggles (two synchronizer
    // stages, capture, the register's answer, the acknowledge), so six edges leave one to spare. Two more
    // are needed if the host side of adc_clk leaves reset through its synchronizer instead of with rst_n.
    localparam int REQUEST_EDGES = 6;

    // Band 0 stores a pair every 32 edges from pointer 0 after a reset. The markers lie past the pairs that the
    // marker write and the read-back frames can store, and the wait under CORE_RESET would carry the pointer past them.
    localparam int SCAN_MARKERS = 48;
    localparam int SCAN_MARKER_INDEX = 256;

    // A host memory write lands up to 21 adc_clk edges after the rising spi_sck edge of its last bit (two
    // synchronizer stages, capture, the access request and up to 16 edges waiting for the host phase), and a
    // pulse of rst_n before that drops it. With adc_clk stopped nothing moves, so the pulse needs no wait.
    localparam int HOST_WRITE_EDGES = 21;

    task automatic scan_reset_pulse();
        if (adc_clk_on)
            wait_cycles(HOST_WRITE_EDGES);
        rst_n = 1'b0;
        #(50.0);
        rst_n = 1'b1;
        #(30.0);
    endtask

    task automatic run_scan();
        logic [31:0] word;
        logic [31:0] state;
        logic [SCAN_CYCLES-1:0] scan_in[SCAN_CHAINS];
        logic [SCAN_CYCLES-1:0] scan_out[SCAN_CHAINS];
        int delay;
        watchdog_cycles = 64'd40_000;
        functional_pins = 1'b0;
        hold_watch = 1'b0;
        adc_bus_free = 1'b1;
        adc_clk_on = 1'b0;
        adc_data = 12'd0;
        adc_chan = 1'b0;
        scan_mode = 1'b1;

        // reset bypass with adc_clk stopped
        #(10.0);
        rst_n = 1'b0;
        #(1.0);
        spi_cs_n = 1'b1;
        #(50.0);
        rst_n = 1'b1;
        #(30.0);
        spi_cs_n = 1'b0;
        #(sck_half_ns);
        spi_shift(16, {16'd1, ID}, 1'b1, word);
        spi_shift(1, 32'd0, 1'b1, word);
        adc_clk_on = 1'b1;
        repeat (REQUEST_EDGES)
            @(posedge adc_clk);
        adc_clk_on = 1'b0;
        @(negedge adc_clk);
        spi_shift(READ_DUMMY_BITS - 1, 32'd0, 1'b1, word);
        spi_shift(32, 32'd0, 1'b0, word);
        spi_close();
        check(word == ID_VALUE, $sformatf("ID read in scan mode %0d adc_clk edges after its request: 0x%08h",
                                          REQUEST_EDGES, word));

        // In scan mode spi_cs_n does not reset the frame logic, so every frame below follows a pulse of rst_n.

        // With adc_clk stopped a two-word read is late at three loads, which leaves the late-read level high. A
        // reset with adc_clk stopped must clear both synchronizer stages, or the first edge after it shows a late read.
        scan_reset_pulse();
        spi_read(ID, 2);
        check(spi_rx[0] == 32'h0 && spi_rx[1] == 32'h0,
              $sformatf("ID read with adc_clk stopped: 0x%08h, a late word reads 0", spi_rx[0]));
        adc_clk_on = 1'b1;
        wait_cycles(20);
        adc_clk_on = 1'b0;
        #(period_ns);
        scan_reset_pulse();
        adc_clk_on = 1'b1;
        spi_read(STATUS, 1);
        check((spi_rx[0] & 32'h1F) == 32'h0,
              $sformatf("STATUS 0x%08h after a reset with adc_clk stopped, a late read from before it", spi_rx[0]));

        // CORE_RESET resets nothing in scan mode, and the memories stay quiesced while it is set. Band 0 runs
        // live after each reset, so its write pointer would pass the markers within the span of CORE_RESET.
        adc_bus_free = 1'b0;
        scan_reset_pulse();
        begin
            logic [31:0] markers[$];
            int kept;
            for (int i = 0; i < SCAN_MARKERS; i++)
                markers.push_back(32'hC0DE_0000 + i);
            fast_write(frame_address(0, SCAN_MARKER_INDEX), markers, 5.0);
            scan_reset_pulse();

            // The last marker is the only one whose write can still be in flight when the frame ends.
            spi_read(frame_address(0, SCAN_MARKER_INDEX + SCAN_MARKERS - 1), 1);
            check(spi_rx[0] == markers[SCAN_MARKERS - 1],
                  $sformatf("last marker read 0x%08h before CORE_RESET, its write was lost to the reset after its frame",
                            spi_rx[0]));
            scan_reset_pulse();
            reg_write(CONTROL, 32'h1);
            wait_cycles(32 * (SCAN_MARKER_INDEX + SCAN_MARKERS + 16));
            scan_reset_pulse();
            spi_read(frame_address(0, SCAN_MARKER_INDEX), SCAN_MARKERS);
            kept = 0;
            foreach (spi_rx[i])
                if (spi_rx[i] == markers[i])
                    kept++;
            check(kept == SCAN_MARKERS,
                  $sformatf("band 0 overwrote %0d of %0d frame words while CORE_RESET was set in scan mode",
                            SCAN_MARKERS - kept, SCAN_MARKERS));
        end
        adc_clk_on = 1'b0;
        adc_bus_free = 1'b1;
        adc_data = 12'd0;
        adc_chan = 1'b0;
        #(period_ns);

        // pseudo-random shift at 40 ns on both chain clocks
        adc_half_ns = SCAN_HALF_NS;
        scan_en = 1'b1;
        adc_clk_on = 1'b1;
        state = 32'h5CA7_0001;
        for (int n = 0; n < SCAN_CYCLES; n++) begin
            @(posedge adc_clk);
            spi_sck = 1'b1;
            #(3.0);
            state = lfsr_step(state, 12);
            adc_data = state[11:0];
            adc_chan = state[12];
            spi_mosi = state[13];
            for (int k = 0; k < SCAN_CHAINS; k++)
                scan_in[k][n] = state[k];
            if (n == SCAN_CS_PULSE)
                spi_cs_n = 1'b1;
            if (n == SCAN_CS_PULSE + 8)
                spi_cs_n = 1'b0;
            @(negedge adc_clk);
            spi_sck = 1'b0;
            #(SCAN_HALF_NS - 3.0);
            for (int k = 0; k < SCAN_CHAINS; k++)
                scan_out[k][n] = out_data[k];
        end
        scan_en = 1'b0;

        // delay of each chain
        for (int k = 0; k < SCAN_CHAINS; k++) begin
            delay = -1;
            for (int d = 0; d <= SCAN_MAX_DELAY && delay < 0; d++)
                if (scan_out[k][SCAN_CYCLES-1 -: SCAN_WINDOW] == scan_in[k][SCAN_CYCLES-1-d -: SCAN_WINDOW])
                    delay = d;
            check(delay >= 0, $sformatf("chain %0d: out_data[%0d] repeats adc_data[%0d] after no delay up to %0d",
                                        k, k, k, SCAN_MAX_DELAY));
            note($sformatf("chain %0d: out_data[%0d] repeats adc_data[%0d] after %0d shift cycles", k, k, k, delay));
        end
        finish_run(10);
    endtask
