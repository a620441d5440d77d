// eqcheck takes a Liberty pad cell for a box, which would stop scan_en and test_mode at their pads. The signal
// pads are modelled as the buffers that their Liberty functions describe, and the supply pads stay
// boxes.

module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input c2p, output pad);
  assign pad = c2p;
endmodule

(* blackbox *)
module sg13g2_IOPadVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadVss ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVdd ();
endmodule

(* blackbox *)
module sg13g2_IOPadIOVss ();
endmodule
