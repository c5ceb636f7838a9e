s/word_last <= accept \& (pair_count == 4'd15);/word_last <= accept;/
