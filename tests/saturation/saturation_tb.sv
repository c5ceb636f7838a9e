`timescale 1ns/1ps

`ifndef CHIP_TOP
`define CHIP_TOP lacewing
`endif

module saturation_tb;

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

    // REGISTERS
    localparam logic [14:0] CONTROL = 15'h001;
    localparam logic [14:0] STATUS = 15'h002;
    localparam logic [14:0] IRQ_STATUS = 15'h003;
    localparam logic [14:0] IRQ_ENABLE = 15'h004;
    localparam logic [14:0] REVISION = 15'h006;
    localparam logic [14:0] SAT_CHANNEL = 15'h007;

    localparam logic [31:0] FRONT_SAT = 32'h8000_0000;
    localparam logic [31:0] CORE_DOWN = 32'h1;
    localparam logic [31:0] REFUSED = 32'h2;

    localparam int CORE_RELEASE_EDGES = 4;     // edge 0 follows the third edge after rst_n rises
    localparam int MIN_CHECKS = 40;

    // CHECKS
    int checks = 0;
    int errors = 0;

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

    // CLOCK
    localparam real PERIOD_NS = 10.0;
    longint cycle = 0;       // index of the last adc_clk rising edge

    always #(PERIOD_NS / 2.0) adc_clk = ~adc_clk;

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

    longint watchdog_cycles = 64'd200_000;

    initial begin
        forever begin
            @(negedge adc_clk);
            if (cycle > watchdog_cycles) begin
                $display("ERROR watchdog expired at edge %0d", cycle);
                $display("SATURATION FAIL");
                $finish;
            end
        end
    end

    // MODEL EVENTS
    // Model edges count from a0. Each event is the edge after which a band output
    // of the front end has saturated, with bit 0 for channel A and bit 1 for B.
    localparam int CASE_WORDS = 256;
    logic [31:0] vectors [0:CASE_WORDS-1];
    longint      model_edges;
    int          stretches;
    longint      stretch_start[$];
    logic [11:0] stretch_a[$];
    logic [11:0] stretch_b[$];
    longint      event_edge[$];
    logic [1:0]  event_mask[$];

    task automatic load_cases();
        string folder;
        int index;
        folder = "tests/cases/saturation";
        void'($value$plusargs("cases=%s", folder));
        for (int i = 0; i < CASE_WORDS; i++)
            vectors[i] = 32'hFFFF_FFFF;
        $readmemh({folder, "/events.hex"}, vectors);
        check(vectors[0] !== 32'hFFFF_FFFF, {"no model events in ", folder});
        model_edges = vectors[0];
        stretches = int'(vectors[1]);
        index = 2;
        for (int i = 0; i < stretches; i++) begin
            stretch_start.push_back(vectors[index]);
            stretch_a.push_back(vectors[index + 1][11:0]);
            stretch_b.push_back(vectors[index + 2][11:0]);
            index += 3;
        end
        for (int i = 0; i < int'(vectors[index]); i++) begin
            event_edge.push_back(vectors[index + 1 + 2 * i]);
            event_mask.push_back(vectors[index + 2 + 2 * i][1:0]);
        end
        check(event_mask.size() == 6 && event_mask[0] == 2'b01 && event_mask[1] == 2'b01 && event_mask[2] == 2'b10
              && event_mask[3] == 2'b10 && event_mask[4] == 2'b11 && event_mask[5] == 2'b11,
              "model events are not A, A, B, B, both, both");
        foreach (event_edge[i])
            note($sformatf("model event %0d: edge %0d, channels %02b", i, event_edge[i], event_mask[i]));
    endtask

    // ADC STIMULUS
    // Words change 3 ns after the edge and are captured on the next one. Until a0
    // is known the bus carries zeros.
    bit     chan_next = 1'b0;      // channel of the word driven after the next rising edge
    bit     stimulus_on = 1'b0;
    longint a0 = 0;                // capture edge of the first accepted channel-A word

    function automatic logic [11:0] stimulus_word(input longint model_edge, input bit channel);
        int found;
        found = 0;
        for (int i = 0; i < stretches; i++)
            if (stretch_start[i] <= model_edge)
                found = i;
        return channel ? stretch_b[found] : stretch_a[found];
    endfunction

    always @(posedge adc_clk) begin
        #(PERIOD_NS * 0.3);
        adc_chan = chan_next;
        if (stimulus_on && cycle + 1 >= a0) begin
            if (chan_next != ((cycle + 1 - a0) & 1))
                check(1'b0, $sformatf("channel of the word at edge %0d is off the model", cycle + 1));
            adc_data = stimulus_word(cycle + 1 - a0, chan_next);
        end else begin
            adc_data = 12'd0;
        end
        chan_next = ~chan_next;
    end

    // Channel of the word captured at an edge, read on a falling edge.
    function automatic bit channel_at(input longint edge_index);
        return chan_next ^ ((edge_index - cycle) & 1);
    endfunction

    // SPI HOST
    // Mode 0 at 25 MHz. MOSI changes 8 ns after a falling edge, and MISO is sampled just
    // before the rising edge. A timed frame opens exactly on a falling adc_clk edge.
    localparam real SCK_HALF_NS = 20.0;
    localparam real MOSI_DELAY_NS = 8.0;

    bit          spi_exact = 1'b0;
    int unsigned spi_phase_seed = 32'd11;
    int          miso_errors = 0;

    task automatic spi_open();
        if (!spi_exact) begin
            spi_phase_seed = spi_phase_seed * 32'd1103515245 + 32'd12345;
            #(((spi_phase_seed >> 8) % 10000) * 0.001);
        end
        spi_cs_n = 1'b0;
    endtask

    task automatic spi_close();
        #(SCK_HALF_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2.0 * SCK_HALF_NS + 20.0);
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

    task automatic expect_reg(input logic [14:0] address, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
        logic [31:0] value;
        reg_read(address, value);
        check((value & mask) == (expected & mask),
              $sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h",
                        what, value, address, expected, mask));
    endtask

    // Opens a single-word write on the falling edge after rising edge start_edge.
    task automatic timed_write(input longint start_edge, input logic [14:0] address, input logic [31:0] value);
        wait_until_edge(start_edge);
        spi_exact = 1'b1;
        reg_write(address, value);
        spi_exact = 1'b0;
    endtask

    // RESETS
    task automatic pad_reset_assert();
        @(negedge adc_clk);
        #(PERIOD_NS * 0.13);
        rst_n = 1'b0;
        #(1.0);
        spi_cs_n = 1'b1;
    endtask

    // The core reset register can power up low, and a first pad reset then gives the
    // core reset no falling edge, which leaves flops behind clock gates at their
    // power-up values in simulation. The run therefore lets the core out once and
    // asserts rst_n again before the reset that counts.
    task automatic pad_reset();
        longint release_edge;
        pad_reset_assert();
        wait_cycles(8);
        rst_n = 1'b1;
        wait_cycles(CORE_RELEASE_EDGES + 2);
        pad_reset_assert();
        wait_cycles(8);
        release_edge = cycle + 2;
        if (channel_at(release_edge + CORE_RELEASE_EDGES) != 1'b0)
            release_edge++;
        wait_until_edge(release_edge);
        rst_n = 1'b1;
        a0 = release_edge + CORE_RELEASE_EDGES;
        #(20.0);
    endtask

    // IRQ MONITOR
    // Only FRONT_SAT is enabled, so irq rises two edges after each event edge and
    // falls one edge after the write that clears FRONT_SAT lands.
    longint irq_rises[$];
    longint irq_falls[$];
    bit     irq_last = 1'b0;
    bit     irq_watch = 1'b0;

    always @(negedge adc_clk) begin
        if (irq_watch) begin
            if (irq === 1'b1 && !irq_last)
                irq_rises.push_back(cycle);
            if (irq !== 1'b1 && irq_last)
                irq_falls.push_back(cycle);
            if (irq !== 1'b0 && irq !== 1'b1)
                check(1'b0, $sformatf("irq unknown after edge %0d", cycle));
        end
        irq_last = (irq === 1'b1);
    end

    // Writes FRONT_SAT's clear at start_edge and returns the edges from start_edge to
    // the edge at which the write landed, taken from the fall of irq.
    longint irq_landings[$];

    task automatic measure_landing(input longint start_edge, output longint landing);
        int falls;
        falls = irq_falls.size();
        timed_write(start_edge, IRQ_STATUS, FRONT_SAT);
        wait_cycles(20);
        landing = -1;
        check(irq_falls.size() == falls + 1, "irq fell once after the timed clear of FRONT_SAT");
        if (irq_falls.size() == falls + 1) begin
            landing = irq_falls[falls] - 1 - start_edge;
            irq_landings.push_back(irq_falls[falls] - 1);
        end
        note($sformatf("timed write from edge %0d landed %0d edges later", start_edge, landing));
    endtask

`ifdef SATURATION_PROBES
    // PROBES
    // Band outputs that saturate, flag rises and the landing edges of writes, by edge.
    longint probe_sat_a[$];
    longint probe_sat_b[$];
    longint rise_a[$];
    longint rise_b[$];
    longint rise_front[$];
    longint land_irq_status[$];
    longint land_sat_channel[$];
    bit     last_a = 1'b0;
    bit     last_b = 1'b0;
    bit     last_front = 1'b0;
    bit     probing = 1'b0;
    int     next_event = 0;

    always @(negedge adc_clk) begin
        if (probing) begin
            if (dut.u_core.u_front.u_bands.band_sat_a)
                probe_sat_a.push_back(cycle - a0);
            if (dut.u_core.u_front.u_bands.band_sat_b)
                probe_sat_b.push_back(cycle - a0);
            if (dut.u_core.u_host.u_regs.sat_a_flag && !last_a)
                rise_a.push_back(cycle - a0);
            if (dut.u_core.u_host.u_regs.sat_b_flag && !last_b)
                rise_b.push_back(cycle - a0);
            if (dut.u_core.u_host.u_regs.front_status && !last_front)
                rise_front.push_back(cycle - a0);
            if (dut.u_core.u_host.u_regs.register_write && dut.u_core.u_host.u_regs.select_irq_status)
                land_irq_status.push_back(cycle + 1);
            if (dut.u_core.u_host.u_regs.register_write && dut.u_core.u_host.u_regs.select_sat_channel)
                land_sat_channel.push_back(cycle + 1);

            // Every flag of an event and FRONT_SAT are set right after the edge that follows it.
            if (next_event < event_edge.size() && cycle == a0 + event_edge[next_event] + 1) begin
                check((!event_mask[next_event][0] || dut.u_core.u_host.u_regs.sat_a_flag)
                      && (!event_mask[next_event][1] || dut.u_core.u_host.u_regs.sat_b_flag)
                      && dut.u_core.u_host.u_regs.front_status,
                      $sformatf("flags of event %0d not set at edge %0d", next_event, event_edge[next_event] + 1));
                next_event++;
            end
        end
        last_a = dut.u_core.u_host.u_regs.sat_a_flag;
        last_b = dut.u_core.u_host.u_regs.sat_b_flag;
        last_front = dut.u_core.u_host.u_regs.front_status;
    end

    function automatic string edge_list(input longint edges[$]);
        string text;
        text = "";
        foreach (edges[i])
            text = {text, $sformatf(" %0d", edges[i])};
        return text;
    endfunction

    // Each rise of a flag must come one edge after a model event of its channel.
    function automatic void check_rises(input longint rises[$], input logic [1:0] channels, input string name);
        bit found;
        foreach (rises[i]) begin
            found = 1'b0;
            foreach (event_edge[j])
                if ((event_mask[j] & channels) != 0 && rises[i] == event_edge[j] + 1)
                    found = 1'b1;
            check(found, $sformatf("%s rose at edge %0d, one edge after no model event", name, rises[i]));
        end
    endfunction

    function automatic void check_probes();
        longint model_a[$];
        longint model_b[$];
        foreach (event_edge[i]) begin
            if (event_mask[i][0])
                model_a.push_back(event_edge[i]);
            if (event_mask[i][1])
                model_b.push_back(event_edge[i]);
        end
        note({"band outputs of channel A saturated after edges", edge_list(probe_sat_a)});
        note({"band outputs of channel B saturated after edges", edge_list(probe_sat_b)});
        note({"SAT_A rose at edges", edge_list(rise_a), ", SAT_B at", edge_list(rise_b),
              ", FRONT_SAT at", edge_list(rise_front)});
        check(probe_sat_a == model_a, {"channel A events differ from the model:", edge_list(model_a)});
        check(probe_sat_b == model_b, {"channel B events differ from the model:", edge_list(model_b)});
        check(next_event == event_edge.size(), "not every model event was probed");
        check(rise_a.size() > 0 && rise_b.size() > 0, "no flag rise was probed");
        check_rises(rise_a, 2'b01, "SAT_A");
        check_rises(rise_b, 2'b10, "SAT_B");
        check_rises(rise_front, 2'b11, "FRONT_SAT");
    endfunction
`endif

    // SEQUENCE
    logic [31:0] value;
    int          expected_revision;
    longint      landing;
    longint      landing_again;
    longint      event_at;
    longint      start_edge;

    initial begin
        load_cases();
        if (!$value$plusargs("revision=%d", expected_revision)) begin
            check(1'b0, "no +revision given");
            expected_revision = -1;
        end

        pad_reset();
        stimulus_on = 1'b1;
        irq_watch = 1'b1;
`ifdef SATURATION_PROBES
        probing = 1'b1;
`endif
        note($sformatf("a0 at edge %0d, model of %0d edges", a0, model_edges));
        wait_cycles(10);

        expect_reg(REVISION, 32'hFFFF_FFFF, expected_revision, "REVISION");
        expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_CHANNEL after reset");
        expect_reg(IRQ_STATUS, FRONT_SAT, 32'h0, "FRONT_SAT after reset");
        reg_write(IRQ_ENABLE, FRONT_SAT);

        // Channel A alone, cleared bit by bit
        wait_until_edge(a0 + event_edge[0] + 100);
        expect_reg(IRQ_STATUS, FRONT_SAT, FRONT_SAT, "FRONT_SAT after the first channel A event");
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A alone after the first channel A event");
        reg_write(SAT_CHANNEL, 32'h2);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A kept over a clear of SAT_B");
        reg_write(SAT_CHANNEL, 32'h0);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A kept over a write of 0");
        reg_write(IRQ_STATUS, FRONT_SAT);
        expect_reg(IRQ_STATUS, FRONT_SAT, 32'h0, "FRONT_SAT cleared");
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A kept over a clear of FRONT_SAT");
        reg_write(SAT_CHANNEL, 32'h1);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_A cleared by its write");

        // Channel A again, left set, and the first landing measurement
        wait_until_edge(a0 + event_edge[1] + 100);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A after the second channel A event");
        measure_landing(cycle + 20, landing);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_A kept over the timed clear of FRONT_SAT");

        // Channel B alone, on top of SAT_A
        wait_until_edge(a0 + event_edge[2] + 100);
        expect_reg(IRQ_STATUS, FRONT_SAT, FRONT_SAT, "FRONT_SAT after the first channel B event");
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h3, "SAT_B set, SAT_A kept, after the first channel B event");
        reg_write(SAT_CHANNEL, 32'h2);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h1, "SAT_B cleared alone");
        reg_write(SAT_CHANNEL, 32'h1);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_A cleared after SAT_B");
        measure_landing(cycle + 20, landing_again);
        check(landing > 0 && landing == landing_again, "timed writes land a fixed number of edges after they open");

        // Channel B again
        wait_until_edge(a0 + event_edge[3] + 100);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h2, "SAT_B alone after the second channel B event");
        reg_write(SAT_CHANNEL, 32'h1);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h2, "SAT_B kept over a clear of SAT_A");
        reg_write(SAT_CHANNEL, 32'hFFFF_FFFC);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h2, "SAT_B kept over a write of bits 31:2");
        reg_write(SAT_CHANNEL, 32'h2);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_B cleared by its write");
        expect_reg(IRQ_STATUS, FRONT_SAT, FRONT_SAT, "FRONT_SAT kept over the clears of SAT_CHANNEL");
        reg_write(IRQ_STATUS, FRONT_SAT);

        // Both channels. A clear that lands one edge after the flags set clears them.
        event_at = a0 + event_edge[4];
        start_edge = event_at + 2 - landing;
        timed_write(start_edge, SAT_CHANNEL, 32'h3);
        wait_until_edge(event_at + 100);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_CHANNEL cleared one edge after both flags set");
        expect_reg(IRQ_STATUS, FRONT_SAT, FRONT_SAT, "FRONT_SAT after the first event of both channels");
        reg_write(IRQ_STATUS, FRONT_SAT);

        // Both channels again, with the clear landing on the edge that sets the flags.
        event_at = a0 + event_edge[5];
        timed_write(event_at + 1 - landing, SAT_CHANNEL, 32'h3);
        wait_until_edge(event_at + 100);
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h3, "SAT_A and SAT_B set over a clear in the same cycle");
        expect_reg(IRQ_STATUS, FRONT_SAT, FRONT_SAT, "FRONT_SAT after the second event of both channels");
        expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS clean after the SAT_CHANNEL accesses");
`ifdef SATURATION_PROBES
        check(land_sat_channel.size() >= 2
              && land_sat_channel[land_sat_channel.size() - 2] == a0 + event_edge[4] + 2
              && land_sat_channel[land_sat_channel.size() - 1] == a0 + event_edge[5] + 1,
              "timed SAT_CHANNEL clears did not land on the edges planned from irq");
        foreach (irq_landings[i])
            check(irq_landings[i] inside {land_irq_status},
                  $sformatf("the clear of FRONT_SAT taken to land at edge %0d did not land there", irq_landings[i]));
`endif

        // Host core reset with both flags set
        irq_watch = 1'b0;
`ifdef SATURATION_PROBES
        probing = 1'b0;
        check_probes();
`endif
        check(cycle < a0 + model_edges, "the checks ran past the model");
        reg_write(CONTROL, 32'h1);
        expect_reg(STATUS, 32'hFFFF_FFFF, CORE_DOWN, "STATUS with the core down");
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_CHANNEL read while the core is down");
        expect_reg(STATUS, 32'hFFFF_FFFF, CORE_DOWN | REFUSED, "REFUSED after the SAT_CHANNEL read");
        reg_write(STATUS, REFUSED);
        reg_write(CONTROL, 32'h0);
        // The first band output after the release comes 543 edges after its a0, so no event can reach this read.
        expect_reg(SAT_CHANNEL, 32'hFFFF_FFFF, 32'h0, "SAT_CHANNEL after the core reset");
        expect_reg(IRQ_STATUS, FRONT_SAT, 32'h0, "FRONT_SAT after the core reset");
        expect_reg(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after the core reset");

        // Every event raised irq two edges after it, and nothing else did.
        for (int i = 0; i < event_edge.size(); i++)
            check(i < irq_rises.size() && irq_rises[i] == a0 + event_edge[i] + 2,
                  $sformatf("irq of event %0d: rose at %0d, model edge %0d plus 2", i,
                            i < irq_rises.size() ? irq_rises[i] - a0 : -1, event_edge[i]));
        check(irq_rises.size() == event_edge.size(),
              $sformatf("irq rose %0d times for %0d model events", irq_rises.size(), event_edge.size()));
        check(miso_errors == 0, $sformatf("spi_miso high %0d times outside read data", miso_errors));

        $display("FIGURE landing_edges %0d", landing);
        $display("run saturation: %0d checks, %0d errors, %0d edges", checks, errors, cycle);
        if (checks < MIN_CHECKS)
            $display("ERROR run made %0d checks, fewer than the %0d it needs", checks, MIN_CHECKS);
        if (errors == 0 && checks >= MIN_CHECKS)
            $display("SATURATION PASS");
        else
            $display("SATURATION FAIL");
        $finish;
    end

endmodule
