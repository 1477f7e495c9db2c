// Constant functions of the transform, shared by filter_fft, filter_top and the testbench

// stage pair of span 2^span_log2: two butterflies, then the twiddle product
function integer fft_stage_latency;
    input integer span_log2;
    begin
        fft_stage_latency = (1 << (span_log2 - 1)) + 1 + (1 << (span_log2 - 2)) + 2
                            + (span_log2 > 2 ? 5 : 0);
    end
endfunction

// cycles from the input port to the output port, input register included
function integer fft_latency;
    input integer log2n;
    integer span;
    begin
        fft_latency = 1;
        for (span = log2n; span >= 2; span = span - 2)
            fft_latency = fft_latency + fft_stage_latency(span);
    end
endfunction

// one decimal digit as an ASCII character, for table file names
function [7:0] fft_digit;
    input integer value;
    integer units;
    begin
        units = value % 10;
        fft_digit = 8'd48 + units[7:0];
    end
endfunction
