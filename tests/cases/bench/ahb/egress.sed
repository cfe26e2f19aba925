# The first payload beat that the model expects at egress is changed.
0,/^0[02]_/{/^0[02]_/s/_[0-9a-f]\{16\}$/_0123456789abcdef/}
