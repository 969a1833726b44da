// Written by hand for make chain-polarity-fail (review R5-4), in the format of the bench parameters
// that scripts/chain_flush/chain_flush.py writes: the traced inversion of the four chains of
// tests/cases/chain_polarity_small.txt as the polarity rule gives it (chains 0 and 2 inverting).
// No provenance line: no netlist was traced.
localparam int CHAIN_COUNT = 4;
localparam int MAX_LENGTH = 5;
localparam logic [3:0] CHAIN_INVERT = 4'b0101;

function automatic int chain_length(input int chain);
  case (chain)
    0: return 3;
    1: return 4;
    2: return 5;
    3: return 2;
    default: return 0;
  endcase
endfunction
