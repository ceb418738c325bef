// White-box bench

// The main bench as it stands, with the checks that tests/whitebox binds into the design's clock
// gates, merge unit and slot timer
module whitebox_tb;

  refiner_tb bench ();

endmodule
