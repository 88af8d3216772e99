# deliberate bad case: every regular-Vt cell becomes a low-Vt cell, far
# more than 5% of the instances
s/_ASAP7_75t_R + /_ASAP7_75t_L + /
