# A byte written only in its top bit loses its write enable.
s/place_bytes\[i\] = |place_mask\[8\*i +: 8\];/place_bytes[i] = |place_mask[8*i +: 7];/
