// Encoder and top-of-form model
`timescale 1ns/1ps

module encoder_model #(
    // 6,779.66 nominal core cycles of 20 ns, 1/7,375 s
    parameter real LINE_NS  = 1.0e9 / 7375.0,
    parameter real PULSE_NS = 1000.0
) (
    output logic trigger,
    output logic top_of_form
);

    bit      enable        = 1'b0;
    bit      form_request  = 1'b0;
    bit      extra_request = 1'b0;
    bit      form_on_trigger = 1'b0;
    bit      glitch_request = 1'b0;
    bit      glitch_high    = 1'b0;
    real     glitch_ns      = 5.0;
    longint  glitches       = 0;
    longint  extra_triggers = 0;
    longint  triggers      = 0;
    longint  forms         = 0;
    realtime trigger_times [$];
    realtime form_times    [$];
    realtime next_time;

    initial begin
        trigger     = 1'b0;
        top_of_form = 1'b0;
        wait (enable);
        next_time = $realtime + LINE_NS;
        forever begin
            // Place a requested top-of-form halfway between two triggers
            #(next_time - LINE_NS / 2.0 - $realtime);
            if (form_request && !form_on_trigger) begin
                form_request = 1'b0;
                top_of_form  = 1'b1;
                form_times.push_back($realtime);
                forms++;
                #(PULSE_NS);
                top_of_form = 1'b0;
            end

            // Raise the trigger on the line grid, with the top-of-form if it is asked for there
            #(next_time - $realtime);
            if (form_request && form_on_trigger) begin
                form_request    = 1'b0;
                form_on_trigger = 1'b0;
                top_of_form     = 1'b1;
                form_times.push_back($realtime);
                forms++;
            end
            trigger = 1'b1;
            trigger_times.push_back($realtime);
            triggers++;
            next_time = next_time + LINE_NS;
            #(PULSE_NS);
            trigger     = 1'b0;
            top_of_form = 1'b0;
        end
    end

    // Raise one trigger off the line grid on request
    always @(posedge extra_request) begin
        trigger = 1'b1;
        trigger_times.push_back($realtime);
        extra_triggers++;
        #(PULSE_NS);
        trigger = 1'b0;
        extra_request = 1'b0;
    end

    // Raise a pulse of glitch_ns on request, timed by the caller against the core clock
    always @(posedge glitch_request) begin
        glitch_high = 1'b1;
        trigger     = 1'b1;
        glitches++;
        #(glitch_ns);
        trigger        = 1'b0;
        glitch_high    = 1'b0;
        glitch_request = 1'b0;
    end

endmodule
