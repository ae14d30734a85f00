module histogram_address_check (
    input logic       clk,
    input logic       rst_n,
    input logic       mapped_valid,
    input logic       access_take,
    input logic [7:0] access_address,
    input logic [7:0] stage1_address
);

    // The counts run across the bench's resets.
    longint unsigned idle_cycles = 0;          // cycles with neither an event nor an access
    longint unsigned idle_bus_differs = 0;     // of which the held bus differs from the address
    longint unsigned accesses = 0;
    longint unsigned failures = 0;

    always @(posedge clk) begin
        if (rst_n && access_take) begin
            accesses <= accesses + 1;
        end
        if (rst_n && !(mapped_valid || access_take)) begin
            idle_cycles <= idle_cycles + 1;
            if (access_address != stage1_address) begin
                idle_bus_differs <= idle_bus_differs + 1;
            end
        end
    end

    // Only the first failures of each instance are reported, since the released stage fails in most
    // cycles without an event.
    address_held: assert property (@(posedge clk) disable iff (!rst_n)
        !(mapped_valid || access_take) |=> $stable(stage1_address))
        else begin
            failures++;
            if (failures <= 3) begin
                $error("HISTOGRAM ADDRESS ERROR %m: stage1_address changed to 0x%02h without an event or access",
                       stage1_address);
            end
        end

    final begin
        $display("HISTOGRAM ADDRESS %m: %0d cycles without an event or access, %0d with another address on the bus, %0d accesses, %0d failures",
                 idle_cycles, idle_bus_differs, accesses, failures);
    end

endmodule

bind phase_histogram histogram_address_check u_histogram_address_check (.*);
