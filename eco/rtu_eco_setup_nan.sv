// Logic that the NaN ECO adds to release 1.3's netlist, between setup's flush and its entry registers
module rtu_eco_setup_nan (
  input  logic [31:0] value_0,       // flushed origin x, y and z, tmin and tmax, as the entry registers took them
  input  logic [31:0] value_1,
  input  logic [31:0] value_2,
  input  logic [31:0] value_3,
  input  logic [31:0] value_4,
  output logic [22:0] fraction_0,    // D of the entry registers' fraction bits
  output logic [22:0] fraction_1,
  output logic [22:0] fraction_2,
  output logic [22:0] fraction_3,
  output logic [22:0] fraction_4,
  output logic [4:0]  sign           // D of the entry registers' sign bits
);

  // A NaN keeps its all-ones exponent through the flush, so only fraction and sign change.
  function automatic logic is_nan(logic [31:0] value);
    return (&value[30:23]) & (|value[22:0]);
  endfunction

  function automatic logic [22:0] canonical_fraction(logic [31:0] value);
    return is_nan(value) ? 23'h400000 : value[22:0];
  endfunction

  assign fraction_0 = canonical_fraction(value_0);
  assign fraction_1 = canonical_fraction(value_1);
  assign fraction_2 = canonical_fraction(value_2);
  assign fraction_3 = canonical_fraction(value_3);
  assign fraction_4 = canonical_fraction(value_4);

  assign sign = {value_4[31] & ~is_nan(value_4), value_3[31] & ~is_nan(value_3), value_2[31] & ~is_nan(value_2),
                 value_1[31] & ~is_nan(value_1), value_0[31] & ~is_nan(value_0)};

endmodule
