# laypnr's extract_parasitics keeps only couplings between wires of one layer unless -pairs is given;
# those across layers, such as a top M6 wire over a slice M5 wire, go to ground. On the slice's
# final layout at threshold 0 that was 40.0 pF of coupling without the option and 52.8 pF with it.
# -pairs also applies the threshold to the sum over all layers of each pair of nets.
set extract_pair_options {-pairs}
