# deliberate bad case: every placed cell whose x coordinate ends in 0 moves
# 1 nm to the right, far more than 2% of the instances
s/\( + PLACED ( [0-9]*\)0 /\11 /
