// Delay of DEPTH cycles
module filter_delay #(
    parameter WIDTH = 36,
    parameter DEPTH = 16,
    parameter FLOP_DEPTH = 15,
    parameter BLOCK_DEPTH = 63
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] dout
);

    // Flops are the scarce resource of the whole device (the lane pipelines
    // take most of them), so only lines shorter than FLOP_DEPTH are flops.
    // Lines of BLOCK_DEPTH entries and more take one EBR each, and the ones
    // between take LUT RAM. The fan-beam upgrade lowers both, to 6 and 14,
    // because its own units take the flop and LUT fill past what the placer
    // can legalise, and it has EBR to spare.
    localparam BLOCK = DEPTH >= BLOCK_DEPTH;
    localparam FLOPS = DEPTH < FLOP_DEPTH;

    generate
        if (FLOPS) begin : g_flops
            reg [WIDTH-1:0] line [0:DEPTH-1];
            integer i;

            always @(posedge clk) begin
                line[0] <= din;
                for (i = 1; i < DEPTH; i = i + 1)
                    line[i] <= line[i-1];
            end

            assign dout = line[DEPTH-1];
        end else begin : g_ram
            // A block RAM line keeps one entry in a register after the read,
            // because the read data of an EBR arrives late in the cycle.
            localparam RING = BLOCK ? DEPTH - 1 : DEPTH;
            localparam ADDR_BITS = $clog2(RING);
            localparam [31:0]          RING_LAST = RING - 1;
            localparam [ADDR_BITS-1:0] LAST = RING_LAST[ADDR_BITS-1:0];

            localparam [ADDR_BITS-1:0] FIRST = (RING > 1) ? 1 : 0;

            (* ram_style = BLOCK ? "block" : "distributed" *)
            reg [WIDTH-1:0]      mem [0:RING-1];
            reg [ADDR_BITS-1:0]  read_pointer = FIRST;
            reg [WIDTH-1:0]      head;
            wire [ADDR_BITS-1:0] read_next  = (read_pointer == LAST) ? {ADDR_BITS{1'b0}} : read_pointer + 1'b1;
            wire [ADDR_BITS-1:0] write_addr = (read_pointer == {ADDR_BITS{1'b0}}) ? LAST : read_pointer - 1'b1;

            // The write runs one entry behind the read, so the registered
            // read data is the entry written exactly RING cycles earlier.
            // The register holds the read address and the write address is
            // decoded from it: a distributed RAM's write address has a
            // longer hold time than a flop's data input, and a write address
            // straight from a flop had the smallest hold slack of the design
            // (runs/release_1.0.md, seed 2).
            always @(posedge clk) begin
                mem[write_addr] <= din;
                head            <= mem[read_pointer];
                read_pointer    <= read_next;
            end

            if (BLOCK) begin : g_out
                reg [WIDTH-1:0] head_q;

                always @(posedge clk)
                    head_q <= head;

                assign dout = head_q;
            end else begin : g_direct
                assign dout = head;
            end
        end
    endgenerate

endmodule
