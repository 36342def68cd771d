// Scan pattern testbench

`timescale 1ns/1ps

module patterns_sim_tb;

parameter REPORT_LIMIT = 20;
parameter PROGRESS_EVERY = 100;

`include "patterns_sim_sizes.vh"

reg core_clk = 1'b0;
reg fab_clk = 1'b0;
reg [PI_BITS-1:0] pi_now = {PI_BITS{1'b0}};
wire [PO_BITS-1:0] po_now;
reg [FLOPS-1:0] load_state = {FLOPS{1'b0}};
reg fault_value = 1'bx;

wire core_rst_n;
wire frame_pulse;
wire [127:0] status_tdata;
wire status_tvalid;
wire status_tlast;
wire status_tready;
wire [63:0] cfg_in_tdata;
wire cfg_in_tvalid;
wire cfg_in_tlast;
wire cfg_in_tready;
wire [63:0] cfg_out_tdata;
wire cfg_out_tvalid;
wire cfg_out_tlast;
wire cfg_out_tready;
wire [15:0] eg_valid;
wire [511:0] eg_data;
wire [15:0] eg_ready;
wire [511:0] fab_in_data;
wire [511:0] fab_out_data;
wire scan_en;
wire test_mode;
wire [15:0] scan_in;
wire [15:0] scan_out;

sncp dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .frame_pulse(frame_pulse),
    .status_tdata(status_tdata),
    .status_tvalid(status_tvalid),
    .status_tlast(status_tlast),
    .status_tready(status_tready),
    .cfg_in_tdata(cfg_in_tdata),
    .cfg_in_tvalid(cfg_in_tvalid),
    .cfg_in_tlast(cfg_in_tlast),
    .cfg_in_tready(cfg_in_tready),
    .cfg_out_tdata(cfg_out_tdata),
    .cfg_out_tvalid(cfg_out_tvalid),
    .cfg_out_tlast(cfg_out_tlast),
    .cfg_out_tready(cfg_out_tready),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .fab_in_data(fab_in_data),
    .fab_out_data(fab_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

`include "patterns_sim_ports.vh"
`include "patterns_sim_flops.vh"
`include "patterns_sim_run.vh"

// Vectors
reg [FLOPS-1:0] direct_load [0:DIRECT_PATTERNS-1];
reg [PI_BITS-1:0] direct_load_pi [0:DIRECT_PATTERNS-1];
reg [FLOPS-1:0] direct_state [0:DIRECT_PATTERNS-1];
reg [FLOPS-1:0] direct_state_mask [0:DIRECT_PATTERNS-1];
reg [INFO_BITS-1:0] direct_info [0:DIRECT_PATTERNS-1];
reg [3:0] direct_launch [0:DIRECT_PATTERNS-1];
reg [PI_BITS-1:0] direct_pi [0:DIRECT_PATTERNS*SLOTS-1];
reg [PO_BITS-1:0] direct_po [0:DIRECT_PATTERNS*SLOTS-1];
reg [PO_BITS-1:0] direct_po_mask [0:DIRECT_PATTERNS*SLOTS-1];
reg [PI_BITS-1:0] serial_pi [0:SERIAL_FULL-1];
reg [PO_BITS-1:0] serial_po [0:SERIAL_FULL-1];
reg [PO_BITS-1:0] serial_po_mask [0:SERIAL_FULL-1];
reg [3*CHAINS-1:0] serial_scan [0:SERIAL_CYCLES-1];
reg [51:0] serial_info [0:SERIAL_CYCLES-1];

// Counts
integer compared = 0;
integer masked = 0;
integer misses = 0;
integer reported = 0;
integer chain_misses [0:CHAINS-1];
integer failures = 0;
integer quiet = 0;
integer counts_file = 0;
integer delay_fault = -1;
integer launch_missing = 0;
reg [8*8-1:0] run_name = "none";
reg [8*256-1:0] counts_path;

task cycle_start;
    input [PI_BITS-1:0] inputs;
    begin
        core_clk = 1'b0;
        fab_clk = 1'b0;
        pi_now = inputs;
    end
endtask

task pulse;
    input [1:0] clocks;
    begin
        core_clk = clocks[0];
        fab_clk = clocks[1];
    end
endtask

function integer chain_of;
    input integer flop;
    integer position;
    begin
        chain_of = 0;
        for (position = 0; position < CHAINS; position = position + 1)
            if (flop >= chain_first[position])
                chain_of = position;
    end
endfunction

task report_flop;
    input integer pattern;
    input integer flop;
    input expected;
    input seen;
    input integer loading;
    integer position;
    begin
        misses = misses + 1;
        position = chain_of(flop);
        chain_misses[position] = chain_misses[position] + 1;
        if (!quiet && reported < REPORT_LIMIT)
            $display("patterns_sim %0s: pattern %0d %0sflop %0s (chain %0d position %0d) expected %b seen %b",
                     run_name, pattern, loading ? "load of " : "", flop_name(flop), chain_number[position],
                     flop - chain_first[position], expected, seen);
        reported = reported + 1;
    end
endtask

task report_output;
    input integer pattern;
    input integer bit_index;
    input expected;
    input seen;
    input integer shift;
    input integer vector;
    integer position;
    integer length;
    begin
        misses = misses + 1;
        position = output_chain(bit_index);
        if (position >= 0)
            chain_misses[position] = chain_misses[position] + 1;
        if (!quiet && reported < REPORT_LIMIT) begin
            length = position >= 0 ? chain_first[position + 1] - chain_first[position] : 0;
            if (shift >= 0 && shift < length)
                $display("patterns_sim %0s: pattern %0d %0s shift %0d (flop %0s) expected %b seen %b",
                         run_name, pattern, output_name(bit_index), shift,
                         flop_name(chain_first[position] + length - 1 - shift), expected, seen);
            else if (shift >= 0)
                $display("patterns_sim %0s: pattern %0d %0s shift %0d expected %b seen %b",
                         run_name, pattern, output_name(bit_index), shift, expected, seen);
            else if (vector < 0)
                $display("patterns_sim %0s: pattern %0d output %0s in the first vector of a load expected %b seen %b",
                         run_name, pattern, output_name(bit_index), expected, seen);
            else if (vector == 0)
                $display("patterns_sim %0s: pattern %0d output %0s at the capture vector expected %b seen %b",
                         run_name, pattern, output_name(bit_index), expected, seen);
            else
                $display("patterns_sim %0s: pattern %0d output %0s before pulse %0d expected %b seen %b",
                         run_name, pattern, output_name(bit_index), vector, expected, seen);
        end
        reported = reported + 1;
    end
endtask

// Compare the strobed outputs; an X or Z where 0 or 1 is due is a mismatch
task compare_outputs;
    input integer pattern;
    input [PO_BITS-1:0] expected;
    input [PO_BITS-1:0] care;
    input integer shift;
    input integer vector;
    reg [PO_BITS-1:0] differ;
    integer bit_index;
    begin
        compared = compared + $countones(care);
        differ = (po_now ^ expected) & care;
        if (differ !== {PO_BITS{1'b0}})
            for (bit_index = 0; bit_index < PO_BITS; bit_index = bit_index + 1)
                if (differ[bit_index] !== 1'b0)
                    report_output(pattern, bit_index, expected[bit_index], po_now[bit_index], shift, vector);
    end
endtask

// Compare the flops' stored bits, the inverse of QN
task compare_flops;
    input integer pattern;
    input [FLOPS-1:0] expected;
    input [FLOPS-1:0] care;
    input integer loading;
    reg [FLOPS-1:0] stored;
    reg [FLOPS-1:0] differ;
    integer flop;
    begin
        stored = ~flop_qn;
        if (!loading)
            compared = compared + $countones(care);
        differ = (stored ^ expected) & care;
        if (differ !== {FLOPS{1'b0}})
            for (flop = 0; flop < FLOPS; flop = flop + 1)
                if (differ[flop] !== 1'b0)
                    report_flop(pattern, flop, expected[flop], stored[flop], loading);
    end
endtask

// Hold the net of the delay fault at its value from before the transition
task hold_delay;
    begin
        force_fault(delay_fault);
        if (fault_value !== fault_initial(delay_fault))
            launch_missing = 1;
    end
endtask

// One pattern with the flops loaded directly: drive every scan input with its
// bit and clock once in shift mode, then capture as the STIL does. A delay
// fault holds its net from the launch edge through the capture edge and is
// released once the clocks are low again.
task run_direct;
    input integer index;
    reg [INFO_BITS-1:0] info;
    integer number;
    integer slot;
    integer launch;
    begin
        info = direct_info[index];
        number = info[INFO_BITS-1 -: 16];
        launch = direct_launch[index];

        // Load through the scan inputs
        load_state = direct_load[index];
        cycle_start(direct_load_pi[index]);
        load_scan_inputs(1'b1);
        #5 pulse(2'b11);
        #4 load_scan_inputs(1'b0);
        #1;

        // Capture vector and pulses
        for (slot = 0; slot < info[3:0]; slot = slot + 1) begin
            cycle_start(direct_pi[index * SLOTS + slot]);
            #1 if (delay_fault >= 0 && slot == launch + 2)
                release_fault(delay_fault);
            #3;
            if (slot == 0) begin
                compare_flops(number, load_state, {FLOPS{1'b1}}, 1);
                // Outputs are never strobed in an at-speed capture, so none of them is masked
                if (!TRANSITION)
                    masked = masked + PO_BITS - $countones(direct_po_mask[index * SLOTS]);
            end
            compare_outputs(number, direct_po[index * SLOTS + slot], direct_po_mask[index * SLOTS + slot], -1, slot);
            #0.5 if (delay_fault >= 0 && slot == launch && !fault_after_edge(delay_fault))
                hold_delay;
            #0.5 pulse(info[4 + 2 * slot +: 2]);
            #0.5 if (delay_fault >= 0 && slot == launch && fault_after_edge(delay_fault))
                hold_delay;
            #4.5;
        end

        // Read the captured state
        cycle_start(pi_now);
        #1 if (delay_fault >= 0 && launch + 2 == info[3:0])
            release_fault(delay_fault);
        #3 compare_flops(number, direct_state[index], direct_state_mask[index], 0);
        masked = masked + FLOPS - $countones(direct_state_mask[index]);
        #6;
    end
endtask

// Cycles of the serial sequence from the first, one STIL vector each. A shift
// cycle keeps the vector before it but for the scan pins.
task run_serial;
    input integer last;
    integer cycle;
    integer full;
    integer shift;
    integer vector;
    integer position;
    reg [51:0] info;
    reg [3*CHAINS-1:0] scan;
    reg [PI_BITS-1:0] inputs;
    reg [PO_BITS-1:0] expected;
    reg [PO_BITS-1:0] care;
    reg [15:0] next_pattern;
    integer start_compared;
    integer start_masked;
    integer start_misses;
    begin
        start_compared = compared;
        start_masked = masked;
        start_misses = misses;
        reported = 0;
        full = 0;
        vector = -1;
        for (cycle = 0; cycle <= last; cycle = cycle + 1) begin
            info = serial_info[cycle];
            shift = info[31:16] == 16'hffff ? -1 : info[31:16];

            // Vector of this cycle
            if (info[51:50] == 2'd1) begin
                scan = serial_scan[cycle];
                for (position = 0; position < CHAINS; position = position + 1) begin
                    inputs[scan_in_bit[position]] = scan[position];
                    expected[scan_out_bit[position]] = scan[CHAINS + position];
                    care[scan_out_bit[position]] = scan[2 * CHAINS + position];
                end
            end else begin
                inputs = serial_pi[full];
                expected = serial_po[full];
                care = serial_po_mask[full];
                full = full + 1;
            end
            case (info[51:50])
                2'd0: vector = -1;
                2'd2: vector = 0;
                2'd3: vector = vector + 1;
                default: ;
            endcase

            cycle_start(inputs);
            #4 compare_outputs(info[15:0], expected, care, shift, vector);
            masked = masked + info[47:32] - $countones(care);
            #1 pulse(info[49:48]);
            #5;

            // Close the pattern whose response ends here
            next_pattern = cycle < last ? serial_info[cycle + 1][15:0] : 16'hffff;
            if (info[15:0] != 16'hffff && next_pattern != info[15:0]) begin
                if (!quiet)
                    $display("patterns_sim %0s: pattern %0d: %0d mismatches, %0d bits compared, %0d masked",
                             run_name, info[15:0], misses - start_misses, compared - start_compared, masked - start_masked);
                if (counts_file != 0)
                    $fdisplay(counts_file, "%0d\t%0d\t%0d\t%0d", info[15:0], compared - start_compared,
                              masked - start_masked, misses - start_misses);
                start_compared = compared;
                start_masked = masked;
                start_misses = misses;
                reported = 0;
            end
        end
    end
endtask

function integer direct_index;
    input integer number;
    integer index;
    begin
        direct_index = -1;
        for (index = 0; index < DIRECT_PATTERNS; index = index + 1)
            if (direct_info[index][INFO_BITS-1 -: 16] == number)
                direct_index = index;
    end
endfunction

task read_vectors;
    input integer serial;
    begin
        if (serial) begin
            $readmemh(SERIAL_PI_FILE, serial_pi);
            $readmemh(SERIAL_PO_FILE, serial_po);
            $readmemh(SERIAL_PO_MASK_FILE, serial_po_mask);
            $readmemh(SERIAL_SCAN_FILE, serial_scan);
            $readmemh(SERIAL_INFO_FILE, serial_info);
            if (^{serial_pi[SERIAL_FULL-1], serial_po[SERIAL_FULL-1], serial_po_mask[SERIAL_FULL-1],
                  serial_scan[SERIAL_CYCLES-1], serial_info[SERIAL_CYCLES-1]} === 1'bx) begin
                $display("patterns_sim %0s: FAIL, a serial vector file is short", run_name);
                $finish;
            end
        end else begin
            $readmemh(DIRECT_LOAD_FILE, direct_load);
            $readmemh(DIRECT_LOAD_PI_FILE, direct_load_pi);
            $readmemh(DIRECT_STATE_FILE, direct_state);
            $readmemh(DIRECT_STATE_MASK_FILE, direct_state_mask);
            $readmemh(DIRECT_INFO_FILE, direct_info);
            $readmemh(DIRECT_PI_FILE, direct_pi);
            $readmemh(DIRECT_PO_FILE, direct_po);
            $readmemh(DIRECT_PO_MASK_FILE, direct_po_mask);
            $readmemh(DIRECT_LAUNCH_FILE, direct_launch);
            if (^{direct_load[DIRECT_PATTERNS-1], direct_load_pi[DIRECT_PATTERNS-1], direct_state[DIRECT_PATTERNS-1],
                  direct_state_mask[DIRECT_PATTERNS-1], direct_info[DIRECT_PATTERNS-1], direct_launch[DIRECT_PATTERNS-1],
                  direct_pi[DIRECT_PATTERNS*SLOTS-1], direct_po[DIRECT_PATTERNS*SLOTS-1],
                  direct_po_mask[DIRECT_PATTERNS*SLOTS-1]} === 1'bx) begin
                $display("patterns_sim %0s: FAIL, a direct vector file is short", run_name);
                $finish;
            end
        end
    end
endtask

task run_all_direct;
    integer index;
    integer start_compared;
    integer start_masked;
    integer start_misses;
    integer failed;
    begin
        failed = 0;
        for (index = 0; index < DIRECT_PATTERNS; index = index + 1) begin
            start_compared = compared;
            start_masked = masked;
            start_misses = misses;
            reported = 0;
            run_direct(index);
            if (misses > start_misses) begin
                failed = failed + 1;
                $display("patterns_sim direct: pattern %0d: %0d mismatches, %0d bits compared, %0d masked",
                         direct_info[index][INFO_BITS-1 -: 16], misses - start_misses, compared - start_compared,
                         masked - start_masked);
            end
            if (counts_file != 0)
                $fdisplay(counts_file, "%0d\t%0d\t%0d\t%0d", direct_info[index][INFO_BITS-1 -: 16], compared - start_compared,
                          masked - start_masked, misses - start_misses);
            if ((index + 1) % PROGRESS_EVERY == 0)
                $display("patterns_sim direct: %0d of %0d patterns, %0d failed so far", index + 1, DIRECT_PATTERNS, failed);
        end
        failures = failed;
    end
endtask

// Each fault is forced alone: a DT fault on its detecting pattern, loaded
// directly, and a DI fault on the chain test, shifted serially. The netlist
// copy runs each of those patterns once without a fault first, so that a
// mismatch can only come from the fault.
task run_faults;
    integer fault;
    integer number;
    integer index;
    integer other;
    integer before;
    integer caught;
    integer caught_by;
    integer good_misses;
    reg [DIRECT_PATTERNS-1:0] verified;
    reg chain_test_verified;
    begin
        caught = 0;
        verified = {DIRECT_PATTERNS{1'b0}};
        chain_test_verified = 1'b0;
        quiet = 1;
        for (fault = 0; fault < FAULTS; fault = fault + 1) begin
            number = fault_pattern(fault);
            index = number > 0 ? direct_index(number) : -1;
            if (number > 0 && index < 0) begin
                $display("patterns_sim faults: fault %0d %0s: its pattern %0d is not in the STIL", fault, fault_name(fault), number);
                failures = failures + 1;
            end else begin
                // Fault-free run
                good_misses = 0;
                if (number == 0 && !chain_test_verified) begin
                    before = misses;
                    run_serial(CHAIN_TEST_LAST);
                    good_misses = misses - before;
                    chain_test_verified = 1'b1;
                end else if (number > 0 && !verified[index]) begin
                    before = misses;
                    run_direct(index);
                    good_misses = misses - before;
                    verified[index] = 1'b1;
                end
                if (good_misses > 0) begin
                    $display("patterns_sim faults: pattern %0d mismatches %0d bits without a fault", number, good_misses);
                    failures = failures + 1;
                end

                // Faulty run
                force_fault(fault);
                before = misses;
                if (number == 0)
                    run_serial(CHAIN_TEST_LAST);
                else
                    run_direct(index);
                caught_by = misses > before ? number : -1;
                if (caught_by < 0 && number > 0)
                    for (other = 0; other < DIRECT_PATTERNS && caught_by < 0; other = other + 1)
                        if (other != index) begin
                            before = misses;
                            run_direct(other);
                            if (misses > before)
                                caught_by = direct_info[other][INFO_BITS-1 -: 16];
                        end
                release_fault(fault);

                if (caught_by == number) begin
                    caught = caught + 1;
                    $display("patterns_sim faults: fault %0d %0s caught, %0d mismatches", fault, fault_name(fault), misses - before);
                end else if (caught_by >= 0) begin
                    caught = caught + 1;
                    $display("patterns_sim faults: fault %0d %0s caught by pattern %0d, not by its listed pattern %0d",
                             fault, fault_name(fault), caught_by, number);
                end else begin
                    failures = failures + 1;
                    $display("patterns_sim faults: fault %0d %0s missed", fault, fault_name(fault));
                end
            end
        end
        if (failures == 0)
            $display("patterns_sim faults: PASS %0d of %0d faults caught", caught, FAULTS);
        else
            $display("patterns_sim faults: FAIL %0d of %0d faults caught, %0d problems", caught, FAULTS, failures);
    end
endtask

// Each transition fault is held for one cycle in its detecting pattern
// alone, which first runs once without the fault. The net must carry the
// transition's initial value just before the transition, or the pattern
// launches nothing there.
task run_delay_faults;
    integer fault;
    integer number;
    integer index;
    integer before;
    integer caught;
    integer good_misses;
    reg [DIRECT_PATTERNS-1:0] verified;
    begin
        caught = 0;
        verified = {DIRECT_PATTERNS{1'b0}};
        quiet = 1;
        for (fault = 0; fault < FAULTS; fault = fault + 1) begin
            number = fault_pattern(fault);
            index = direct_index(number);
            if (index < 0) begin
                $display("patterns_sim faults: fault %0d %0s: its pattern %0d is not in the STIL", fault, fault_name(fault), number);
                failures = failures + 1;
            end else if (direct_launch[index] == 0) begin
                $display("patterns_sim faults: fault %0d %0s: its pattern %0d has no launch", fault, fault_name(fault), number);
                failures = failures + 1;
            end else begin
                // Fault-free run
                if (!verified[index]) begin
                    before = misses;
                    run_direct(index);
                    good_misses = misses - before;
                    verified[index] = 1'b1;
                    if (good_misses > 0) begin
                        $display("patterns_sim faults: pattern %0d mismatches %0d bits without a fault", number, good_misses);
                        failures = failures + 1;
                    end
                end

                // Faulty run
                launch_missing = 0;
                delay_fault = fault;
                before = misses;
                run_direct(index);
                delay_fault = -1;
                release_fault(fault);

                if (launch_missing) begin
                    failures = failures + 1;
                    $display("patterns_sim faults: fault %0d %0s not launched, the net is %b before the transition, %0d mismatches",
                             fault, fault_name(fault), fault_value, misses - before);
                end else if (misses > before) begin
                    caught = caught + 1;
                    $display("patterns_sim faults: fault %0d %0s caught, %0d mismatches", fault, fault_name(fault), misses - before);
                end else begin
                    failures = failures + 1;
                    $display("patterns_sim faults: fault %0d %0s missed", fault, fault_name(fault));
                end
            end
        end
        if (failures == 0)
            $display("patterns_sim faults: PASS %0d of %0d faults caught", caught, FAULTS);
        else
            $display("patterns_sim faults: FAIL %0d of %0d faults caught, %0d problems", caught, FAULTS, failures);
    end
endtask

task chain_summary;
    integer position;
    begin
        for (position = 0; position < CHAINS; position = position + 1)
            if (chain_misses[position] > 0)
                $display("patterns_sim %0s: chain %0d: %0d mismatches", run_name, chain_number[position], chain_misses[position]);
    end
endtask

integer position;

initial begin
    for (position = 0; position < CHAINS; position = position + 1)
        chain_misses[position] = 0;
    if ($value$plusargs("run=%s", run_name) == 0 || (run_name != "direct" && run_name != "serial" && run_name != "faults")) begin
        $display("patterns_sim: FAIL, no +run=direct, serial or faults");
        $finish;
    end
    if ($value$plusargs("counts=%s", counts_path))
        counts_file = $fopen(counts_path, "w");
    if (counts_file != 0)
        $fdisplay(counts_file, "pattern\tcompared\tmasked\tmismatches");

    // The STIL must drive every input and strobe every output of the block
    if (PI_BITS != $bits({core_rst_n, frame_pulse, status_tdata, status_tvalid, status_tlast, cfg_in_tdata,
                          cfg_in_tvalid, cfg_in_tlast, cfg_out_tready, eg_ready, fab_in_data, scan_en,
                          test_mode, scan_in})
        || PO_BITS != $bits({status_tready, cfg_in_tready, cfg_out_tdata, cfg_out_tvalid, cfg_out_tlast,
                             eg_valid, eg_data, fab_out_data, scan_out})) begin
        $display("patterns_sim %0s: FAIL, the STIL has %0d inputs and %0d outputs, which is not the block's set",
                 run_name, PI_BITS, PO_BITS);
        $finish;
    end
    #1;
    if (^{core_rst_n, frame_pulse, status_tdata, status_tvalid, status_tlast, cfg_in_tdata, cfg_in_tvalid,
          cfg_in_tlast, cfg_out_tready, eg_ready, fab_in_data, scan_en, test_mode, scan_in} === 1'bx) begin
        $display("patterns_sim %0s: FAIL, an input of the block is not driven by the STIL", run_name);
        $finish;
    end
    #9;

    if (run_name == "direct") begin
        read_vectors(0);
        $display("patterns_sim direct: %0d patterns, %0d flops loaded directly", DIRECT_PATTERNS, FLOPS);
        run_all_direct;
        chain_summary;
        if (failures == 0 && misses == 0)
            $display("patterns_sim direct: PASS %0d patterns, %0d bits compared, %0d masked", DIRECT_PATTERNS, compared, masked);
        else
            $display("patterns_sim direct: FAIL %0d of %0d patterns, %0d mismatches, %0d bits compared, %0d masked",
                     failures, DIRECT_PATTERNS, misses, compared, masked);
    end else if (run_name == "serial") begin
        read_vectors(1);
        if ($test$plusargs("stuck")) begin
            if (STUCK_VALUE < 0) begin
                $display("patterns_sim serial: FAIL, +stuck without a net");
                $finish;
            end
            force_stuck;
            $display("patterns_sim serial: net %0s forced to %0d for the whole run", STUCK_NET, STUCK_VALUE);
        end
        $display("patterns_sim serial: %0d patterns in %0d cycles of 10 ns", SERIAL_PATTERNS, SERIAL_CYCLES);
        run_serial(SERIAL_CYCLES - 1);
        chain_summary;
        if (misses == 0)
            $display("patterns_sim serial: PASS %0d patterns, %0d bits compared, %0d masked", SERIAL_PATTERNS, compared, masked);
        else
            $display("patterns_sim serial: FAIL %0d mismatches, %0d bits compared, %0d masked", misses, compared, masked);
    end else begin
        read_vectors(0);
        read_vectors(1);
        $display("patterns_sim faults: %0d faults", FAULTS);
        if (TRANSITION)
            run_delay_faults;
        else
            run_faults;
    end
    if (counts_file != 0)
        $fclose(counts_file);
    $finish;
end

endmodule
