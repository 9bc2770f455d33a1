s/^\( *[A-Za-z0-9_]*_ASAP7_75t_[A-Z]* \)spare_\(r[0-9]*c[0-9]*_[a-z0-9]*\) /\1taken_\2 /
