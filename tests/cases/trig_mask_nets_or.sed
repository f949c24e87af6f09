# The decode gate of word addresses 1, 8 to 11 and 24 to 31 turned into an OR
s/^(    - _37725_ )AND2x2_ASAP7_75t_R /\1OR2x2_ASAP7_75t_R /
