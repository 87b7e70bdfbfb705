// ===========================================================================
// fakeregfile_128x64.v : behavioural model of the two-port table register file
// ===========================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output wire [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_word;

    integer index;

    // Last read and write edges
    // A read and a write at one time can run in either order, and wclk can
    // rise a delta after rclk when it is gated. Each port stamps its edge and
    // tests the other's stamp, so the one that runs second sees the clash.
    real       read_time  = -1.0;
    real       write_time = -1.0;
    real       clash_time = -2.0;
    reg  [6:0] read_address;
    reg  [6:0] write_address;

    assign rdata_out = (clash_time == read_time) ? {64{1'bx}} : read_word;

    // Read port
    always @(posedge rclk) begin
        if (ren_in !== 1'b0) begin
            read_time    = $realtime;
            read_address = raddr_in;
        end

        if (ren_in !== 1'b0 && (ren_in !== 1'b1 || ^raddr_in === 1'bx)) begin
            read_word <= {64{1'bx}};
        end else if (ren_in) begin
            if (write_time == $realtime && (write_address == raddr_in) !== 1'b0) begin
                read_word <= {64{1'bx}};
            end else begin
                read_word <= memory[raddr_in];
            end
        end
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in !== 1'b0) begin
            write_time    = $realtime;
            write_address = waddr_in;
            if (read_time == $realtime && (read_address == waddr_in) !== 1'b0) begin
                clash_time <= $realtime;
            end
        end

        if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
            for (index = 0; index < 128; index = index + 1) begin
                memory[index] <= {64{1'bx}};
            end
        end else if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
