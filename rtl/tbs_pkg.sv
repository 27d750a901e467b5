// Shared parameters of the servo demodulator.
package tbs_pkg;

  // FILTER
  parameter int TAPS = 9;
  parameter int COEFF_WIDTH = 6;

  // BLOCK
  parameter int CHANNELS = 4;

endpackage
