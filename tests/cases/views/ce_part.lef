MACRO ce_part
