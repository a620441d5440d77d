# the mode strobe one cycle later, so a write whose 40th sclk edge is 35 cycles after the epoch still reaches the period
/^    end else if (continuing && position == 11'd31) begin$/s/11'd31/11'd32/
