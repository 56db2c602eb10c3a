// Steering servo of the time base, one update of the control law per 1PPS edge.
module vpkt_servo (
    input  wire        clk,
    input  wire        rst,

    input  wire        enable,
    input  wire [3:0]  kp,
    input  wire [3:0]  ki,
    input  wire [3:0]  average_shift,
    input  wire [27:0] slew,
    input  wire [15:0] lock_window,
    input  wire [3:0]  lock_count,
    input  wire [5:0]  trim_limit,
    input  wire [30:0] period,

    input  wire        holdover,
    input  wire        new_origin,              // a time set, the next update takes the origin
    input  wire        manual,                  // host increment written with the servo off
    input  wire [63:0] manual_increment,
    input  wire        update,
    input  wire [31:0] pps_error,
    input  wire [31:0] freq_error,
    input  wire        freq_valid,
    input  wire [47:0] phase,
    input  wire        phase_valid,

    output reg  [63:0] increment,
    output reg         record_valid,
    output wire [63:0] record_increment,
    output reg  [39:0] record_trim,
    output reg         take_origin,             // set E from this update's edge
    output reg         interval_start,          // this update's edge starts a frequency interval
    output reg         interval_clear,
    output reg  [1:0]  state,
    output reg         phase_far,               // a return found the time of day beyond P/4
    output reg         frequency_valid,
    output reg         origin_valid,
    output reg  [15:0] updates,
    output reg  [31:0] last_error,
    output reg  [31:0] average,                 // less NOMINAL
    output reg         update_done,
    output reg         event_done,
    output reg  [2:0]  event_code
);

    localparam [1:0] OFF = 2'd0, HOLD = 2'd1, ACQUIRE = 2'd2, LOCKED = 2'd3;
    localparam [63:0] NOMINAL = {32'd128, 32'd0};
    localparam [31:0] BAND = 32'd109951162;          // 200 ppm of 128 ns, rounded down
    localparam [31:0] PPS_DELAY = 32'd25;
    localparam WORK_BITS = 43;

    localparam [2:0] EVENT_HOLD = 3'd1, EVENT_BACK = 3'd2, EVENT_SET = 3'd3,
                     EVENT_ENABLE = 3'd4, EVENT_DISABLE = 3'd5, EVENT_MANUAL = 3'd6;

    assign record_increment = increment;

    // OFFSETS FROM NOMINAL
    // The frequency values are kept as signed offsets from 128 ns. Once band-limited they
    // fit in 28 bits, and an unlimited sum or sample fits in WORK_BITS. The increment in
    // use can be any unsigned host value, so its offset is saturated at 2^41 - 1, which is
    // far enough above the band that a sample from it is limited exactly as from the
    // whole increment. The offset is registered, and a sample is taken at least 140
    // cycles after any change of the increment.
    wire [9:0]  increment_ns = increment[41:32] - 10'd128;
    wire        increment_fits = increment[63:32] < 32'd640;
    reg  [41:0] increment_offset;

    // SETTINGS AND MEASUREMENTS OF AN UPDATE
    // Latched at the start, so the probe and the arithmetic see the same values. The
    // state at the start is kept for the testbench probes only.
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [1:0]  state_start;
    reg  [63:0] phase_q;                         // sign-extended for the probes
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [31:0] pps_error_q;
    reg  [31:0] freq_error_q;
    reg         freq_valid_q;
    reg         phase_valid_q;
    reg  [30:0] period_q;
    reg  [3:0]  kp_q, ki_q, average_q, count_q;
    reg  [27:0] slew_q;
    reg  [15:0] window_q;
    reg  [5:0]  trim_limit_q;

    // BAND LIMIT
    // Two cycles: both compares against the band edges into registers, then the select.
    // Every compare in this unit has its own register, so no carry chain feeds another
    // or the sequencer.
    /* verilator lint_off UNUSEDSIGNAL */
    function [31:0] band_limit(input above, input below, input [WORK_BITS-1:0] value);
        if (above)
            band_limit = BAND;
        else if (below)
            band_limit = -BAND;
        else
            band_limit = value[31:0];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [WORK_BITS-1:0] widen(input [31:0] offset);
        widen = {{(WORK_BITS-32){offset[31]}}, offset};
    endfunction

    function over_band(input [WORK_BITS-1:0] value);
        over_band = $signed(value) > $signed(widen(BAND));
    endfunction

    function under_band(input [WORK_BITS-1:0] value);
        under_band = $signed(value) < -$signed(widen(BAND));
    endfunction

    // A band-limited offset as a whole increment
    function [63:0] nominal_plus(input [31:0] offset);
        nominal_plus = {offset[31] ? 32'd127 : 32'd128, offset};
    endfunction

    function [4:0] bit_length(input [15:0] value);
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 16; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    // SERIAL DIVIDER
    // floor(x 2^39 / P) by restoring division over the 71 bits of the numerator, with the
    // quotient limited to 2^40 - 1. Only the upper 32 bits of the numerator are kept,
    // because zeros follow them.
    reg  [31:0] divide_numerator;
    reg  [31:0] divide_remainder;
    reg  [40:0] divide_quotient;
    reg         divide_over;
    reg  [6:0]  divide_count;
    reg         divide_busy;
    wire [32:0] divide_shifted = {divide_remainder, divide_numerator[31]};
    wire        divide_fits = divide_shifted >= {2'b0, period_q};
    wire [39:0] divide_result = (divide_over || divide_quotient[40]) ? {40{1'b1}} : divide_quotient[39:0];

    // SEQUENCE
    localparam [4:0] IDLE = 5'd0, START = 5'd1, DIVIDE_F = 5'd2, DIVIDE_E = 5'd3, SAMPLE = 5'd4,
                     SAMPLE_OFFSET = 5'd5, SAMPLE_LIMIT = 5'd6, AVERAGE_SHIFT = 5'd7, AVERAGE_ADD = 5'd8,
                     GAINS = 5'd9, SATURATION = 5'd10, INTEGRATE = 5'd11, INTEGRAL_OFFSET = 5'd12,
                     INTEGRAL_LIMIT = 5'd13, SUM = 5'd14, SUM_OFFSET = 5'd15, SUM_LIMIT = 5'd16,
                     FINISH = 5'd17, RECORD = 5'd18, MEASURE = 5'd19, FAR_DONE = 5'd20,
                     AVERAGE_WEIGHT = 5'd21, AVERAGE_STEP = 5'd22, AVERAGE_COUNT = 5'd23;
    reg  [4:0]  step;

    reg         update_pending, origin_pending, manual_pending;
    reg  [63:0] manual_value;
    reg         enable_q;
    reg  [31:0] integral;
    reg         average_valid;
    reg  [15:0] samples;                         // in the average, up to 2^a
    reg  [15:0] samples_before;                  // the count before this sample
    reg  [15:0] samples_limit;                   // 2^a
    reg  [4:0]  samples_bits;
    reg  [3:0]  weight;
    reg         sample_taken;
    reg  [3:0]  good;
    reg         measured;                        // this update has a phase origin
    reg  [31:0] error;
    reg  [39:0] v_magnitude;
    reg  [31:0] sample;
    reg         above_band, below_band;
    reg  [31:0] error_magnitude;
    reg         error_far, error_good;
    reg  [27:0] slew_half;
    reg         trim_above, trim_below;
    reg  [31:0] average_difference;
    reg  [31:0] average_step;
    reg  [40:0] u;
    reg  [40:0] proportional;
    reg  [40:0] integral_step;
    reg         saturated;
    reg         integrate;
    reg  [31:0] sample_error;
    reg  [31:0] sample_step;
    reg  [WORK_BITS-1:0] work;                   // sample, integral or sum before the limit
    reg         average_add;

    wire [47:0] trim_bound = {10'd0, trim_limit_q, 32'd0};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            increment        <= NOMINAL;
            increment_offset <= 42'd0;
            record_valid     <= 1'b0;
            record_trim      <= 40'd0;
            take_origin      <= 1'b0;
            interval_start   <= 1'b0;
            interval_clear   <= 1'b0;
            state            <= HOLD;
            phase_far        <= 1'b0;
            frequency_valid  <= 1'b0;
            origin_valid     <= 1'b0;
            updates          <= 16'd0;
            last_error       <= 32'd0;
            average          <= 32'd0;
            update_done      <= 1'b0;
            event_done       <= 1'b0;
            event_code       <= 3'd0;
            state_start      <= HOLD;
            pps_error_q      <= 32'd0;
            freq_error_q     <= 32'd0;
            freq_valid_q     <= 1'b0;
            phase_q          <= 64'd0;
            phase_valid_q    <= 1'b0;
            period_q         <= 31'd1;
            kp_q             <= 4'd0;
            ki_q             <= 4'd0;
            average_q        <= 4'd0;
            count_q          <= 4'd0;
            slew_q           <= 28'd0;
            window_q         <= 16'd0;
            trim_limit_q     <= 6'd0;
            divide_numerator <= 32'd0;
            divide_remainder <= 32'd0;
            divide_quotient  <= 41'd0;
            divide_over      <= 1'b0;
            divide_count     <= 7'd0;
            divide_busy      <= 1'b0;
            step             <= IDLE;
            update_pending   <= 1'b0;
            origin_pending   <= 1'b0;
            manual_pending   <= 1'b0;
            manual_value     <= 64'd0;
            enable_q         <= 1'b1;
            integral         <= 32'd0;
            average_valid    <= 1'b0;
            samples          <= 16'd0;
            samples_before   <= 16'd0;
            samples_limit    <= 16'd1;
            samples_bits     <= 5'd0;
            weight           <= 4'd0;
            sample_taken     <= 1'b0;
            good             <= 4'd0;
            measured         <= 1'b0;
            error            <= 32'd0;
            v_magnitude      <= 40'd0;
            sample           <= 32'd0;
            above_band       <= 1'b0;
            below_band       <= 1'b0;
            error_magnitude  <= 32'd0;
            error_far        <= 1'b0;
            error_good       <= 1'b0;
            slew_half        <= 28'd0;
            trim_above       <= 1'b0;
            trim_below       <= 1'b0;
            average_difference <= 32'd0;
            average_step     <= 32'd0;
            u                <= 41'd0;
            proportional     <= 41'd0;
            integral_step    <= 41'd0;
            saturated        <= 1'b0;
            integrate        <= 1'b0;
            sample_error     <= 32'd0;
            sample_step      <= 32'd0;
            work             <= {WORK_BITS{1'b0}};
            average_add      <= 1'b0;
        end else begin
            record_valid   <= 1'b0;
            take_origin    <= 1'b0;
            interval_start <= 1'b0;
            interval_clear <= 1'b0;
            update_done    <= 1'b0;
            event_done     <= 1'b0;

            increment_offset <= increment_fits ? {increment_ns, increment[31:0]} : {1'b0, {41{1'b1}}};

            // Requests wait while an update runs, so every one is taken in order.
            if (update)
                update_pending <= 1'b1;
            if (new_origin)
                origin_pending <= 1'b1;
            if (manual) begin
                manual_pending <= 1'b1;
                manual_value   <= manual_increment;
            end

            // DIVIDER
            if (divide_busy) begin
                divide_remainder <= divide_fits ? divide_shifted[31:0] - {1'b0, period_q} : divide_shifted[31:0];
                divide_quotient  <= {divide_quotient[39:0], divide_fits};
                divide_over      <= divide_over | divide_quotient[40];
                divide_numerator <= {divide_numerator[30:0], 1'b0};
                divide_count     <= divide_count - 7'd1;
                if (divide_count == 7'd1)
                    divide_busy <= 1'b0;
            end

            case (step)
            // EVENTS, THEN UPDATES
            IDLE: begin
                if (enable && !enable_q) begin
                    enable_q        <= 1'b1;
                    state           <= HOLD;
                    integral        <= increment[31:0];
                    average         <= increment[31:0];
                    average_valid   <= 1'b0;
                    samples         <= 16'd0;
                    frequency_valid <= 1'b0;
                    origin_valid    <= 1'b0;
                    phase_far       <= 1'b0;
                    good            <= 4'd0;
                    interval_clear  <= 1'b1;
                    event_code      <= EVENT_ENABLE;
                    event_done      <= 1'b1;
                end else if (!enable && enable_q) begin
                    enable_q       <= 1'b0;
                    state          <= OFF;
                    good           <= 4'd0;
                    interval_clear <= 1'b1;
                    event_code     <= EVENT_DISABLE;
                    event_done     <= 1'b1;
                end else if (holdover && (state == ACQUIRE || state == LOCKED)) begin
                    state          <= HOLD;
                    good           <= 4'd0;
                    interval_clear <= 1'b1;
                    // Without an average yet the proportional part is dropped.
                    if (average_valid) begin
                        integral     <= average;
                        increment    <= nominal_plus(average);
                        record_trim  <= 40'd0;
                        record_valid <= 1'b1;
                    end else if (frequency_valid) begin
                        increment    <= nominal_plus(integral);
                        record_trim  <= 40'd0;
                        record_valid <= 1'b1;
                    end
                    event_code <= EVENT_HOLD;
                    event_done <= 1'b1;
                end else if (!holdover && state == HOLD && !phase_far) begin
                    state      <= ACQUIRE;
                    event_code <= EVENT_BACK;
                    event_done <= 1'b1;
                end else if (origin_pending) begin
                    origin_pending <= 1'b0;
                    origin_valid   <= 1'b0;
                    phase_far      <= 1'b0;
                    good           <= 4'd0;
                    interval_clear <= 1'b1;
                    if (state == LOCKED)
                        state <= ACQUIRE;
                    event_code <= EVENT_SET;
                    event_done <= 1'b1;
                end else if (manual_pending) begin
                    manual_pending <= 1'b0;
                    if (state == OFF) begin
                        increment    <= manual_value;
                        record_trim  <= 40'd0;
                        record_valid <= 1'b1;
                    end
                    event_code <= EVENT_MANUAL;
                    event_done <= 1'b1;
                end else if (update_pending) begin
                    update_pending <= 1'b0;
                    if (state == ACQUIRE || state == LOCKED)
                        step <= START;
                end
            end

            // MEASUREMENTS
            START: begin
                state_start   <= state;
                pps_error_q   <= pps_error;
                freq_error_q  <= freq_error;
                freq_valid_q  <= freq_valid;
                phase_q       <= {{16{phase[47]}}, phase};
                phase_valid_q <= phase_valid;
                period_q      <= period;
                kp_q          <= kp;
                ki_q          <= ki;
                average_q     <= average_shift;
                count_q       <= lock_count;
                slew_q        <= slew;
                window_q      <= lock_window;
                trim_limit_q  <= trim_limit;
                measured      <= origin_valid;
                take_origin   <= !origin_valid;
                step          <= MEASURE;
            end
            MEASURE: begin
                samples_limit    <= 16'd1 << average_q;
                error            <= measured ? pps_error_q - PPS_DELAY : 32'd0;
                divide_numerator <= freq_error_q[31] ? -freq_error_q : freq_error_q;
                divide_remainder <= 32'd0;
                divide_quotient  <= 41'd0;
                divide_over      <= 1'b0;
                divide_count     <= 7'd71;
                divide_busy      <= 1'b1;
                step             <= DIVIDE_F;
            end
            DIVIDE_F: if (divide_busy) begin
                error_magnitude <= error[31] ? -error : error;
                slew_half       <= {1'b0, slew_q[27:1]};
            end else begin
                v_magnitude      <= divide_result;
                divide_numerator <= error_magnitude;
                divide_remainder <= 32'd0;
                divide_quotient  <= 41'd0;
                divide_over      <= 1'b0;
                divide_count     <= 7'd71;
                divide_busy      <= 1'b1;
                step             <= DIVIDE_E;
            end
            DIVIDE_E: if (divide_busy) begin
                error_far  <= measured && error_magnitude > {3'd0, period_q[30:2]};
                error_good <= measured && error_magnitude <= {16'd0, window_q};
            end else begin
                u            <= error[31] ? {1'b0, divide_result} : -{1'b0, divide_result};
                sample_taken <= 1'b0;
                // A return beyond P/4 does not steer and waits in holdover for a time set.
                if (error_far) begin
                    state      <= HOLD;
                    phase_far  <= 1'b1;
                    good       <= 4'd0;
                    last_error <= error;
                    step       <= FAR_DONE;
                end else begin
                    step <= freq_valid_q ? SAMPLE : GAINS;
                end
            end
            FAR_DONE: begin
                updates     <= updates + 16'd1;
                update_done <= 1'b1;
                step        <= IDLE;
            end

            // FREQUENCY SAMPLE AND AVERAGE
            SAMPLE: begin
                work <= freq_error_q[31] ? {increment_offset[41], increment_offset} + {3'd0, v_magnitude}
                                         : {increment_offset[41], increment_offset} - {3'd0, v_magnitude};
                step <= SAMPLE_OFFSET;
            end
            SAMPLE_OFFSET: begin
                above_band <= over_band(work);
                below_band <= under_band(work);
                step       <= SAMPLE_LIMIT;
            end
            SAMPLE_LIMIT: begin
                sample <= band_limit(above_band, below_band, work);
                step   <= AVERAGE_SHIFT;
            end
            // The step's sample was taken at 128 ns, the worst of all, so it sets F only.
            // The n-th sample after it weighs 2^-ceil(log2 n) until that reaches 2^-a.
            AVERAGE_SHIFT: begin
                sample_taken <= 1'b1;
                if (!frequency_valid) begin
                    integral        <= sample;
                    frequency_valid <= 1'b1;
                    step            <= GAINS;
                end else begin
                    samples        <= samples >= samples_limit ? samples_limit : samples + 16'd1;
                    samples_before <= samples;
                    step           <= AVERAGE_COUNT;
                end
            end
            // The weight is min(bit length of n - 1, a). Below 2^a, n - 1 is the count
            // before this sample, and at or above it both give a.
            AVERAGE_COUNT: begin
                samples_bits       <= bit_length(samples_before);
                average_difference <= sample - average;
                step               <= AVERAGE_WEIGHT;
            end
            AVERAGE_WEIGHT: begin
                weight <= samples_bits > {1'b0, average_q} ? average_q : samples_bits[3:0];
                step   <= AVERAGE_STEP;
            end
            AVERAGE_STEP: begin
                average_step <= $signed(average_difference) >>> weight;
                average_add  <= average_valid;
                if (!average_valid) begin
                    average       <= sample;
                    average_valid <= 1'b1;
                end
                step <= AVERAGE_ADD;
            end
            AVERAGE_ADD: begin
                if (average_add)
                    average <= average + average_step;
                step <= GAINS;
            end

            // PHASE
            GAINS: begin
                proportional  <= $signed(u) >>> kp_q;
                integral_step <= $signed(u) >>> ki_q;
                sample_error  <= sample - integral;
                step          <= frequency_valid ? SATURATION : FINISH;
            end
            // The integral moves with the phase only while the proportional part is within
            // half the slew limit, and otherwise toward this update's frequency sample, so a
            // slew neither winds it up nor holds it off the frequency.
            SATURATION: begin
                integrate    <= $signed(proportional) <= $signed({13'd0, slew_half}) &&
                                $signed(proportional) >= -$signed({13'd0, slew_half});
                saturated    <= $signed(proportional) > $signed({13'd0, slew_q}) ||
                                $signed(proportional) < -$signed({13'd0, slew_q});
                sample_step  <= $signed(sample_error) >>> ki_q;
                step         <= INTEGRATE;
            end
            INTEGRATE: begin
                if (integrate)
                    work <= widen(integral) + {{(WORK_BITS-41){integral_step[40]}}, integral_step};
                else if (sample_taken)
                    work <= widen(integral) + widen(sample_step);
                else
                    work <= widen(integral);
                if (saturated)
                    proportional <= proportional[40] ? -{13'd0, slew_q} : {13'd0, slew_q};
                step <= INTEGRAL_OFFSET;
            end
            INTEGRAL_OFFSET: begin
                above_band <= over_band(work);
                below_band <= under_band(work);
                step       <= INTEGRAL_LIMIT;
            end
            INTEGRAL_LIMIT: begin
                integral <= band_limit(above_band, below_band, work);
                step     <= SUM;
            end
            SUM: begin
                work <= widen(integral) + {{(WORK_BITS-41){proportional[40]}}, proportional};
                step <= SUM_OFFSET;
            end
            SUM_OFFSET: begin
                above_band <= over_band(work);
                below_band <= under_band(work);
                step       <= SUM_LIMIT;
            end
            SUM_LIMIT: begin
                increment <= nominal_plus(band_limit(above_band, below_band, work));
                step      <= FINISH;
            end

            // LOCK AND RECORD
            FINISH: begin
                trim_above   <= $signed(phase_q[47:0]) > $signed(trim_bound);
                trim_below   <= $signed(phase_q[47:0]) < -$signed(trim_bound);
                origin_valid <= frequency_valid;
                last_error   <= error;
                if (error_good)
                    good <= good == 4'd15 ? good : good + 4'd1;
                else
                    good <= 4'd0;
                step <= RECORD;
            end
            RECORD: begin
                state          <= good >= count_q ? LOCKED : ACQUIRE;
                updates        <= updates + 16'd1;
                interval_start <= 1'b1;
                if (frequency_valid) begin
                    if (!phase_valid_q)
                        record_trim <= 40'd0;
                    else if (trim_above)
                        record_trim <= trim_bound[39:0];
                    else if (trim_below)
                        record_trim <= -trim_bound[39:0];
                    else
                        record_trim <= phase_q[39:0];
                    record_valid <= 1'b1;
                end
                update_done <= 1'b1;
                step        <= IDLE;
            end
            default:
                step <= IDLE;
            endcase
        end
    end

endmodule
