library (ce_part_fast) {}
