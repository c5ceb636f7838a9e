/assume(!(band_pair_valid & pair_before));/d
