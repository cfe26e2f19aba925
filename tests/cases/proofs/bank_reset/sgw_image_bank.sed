# The read stage keeps its valid flag through a reset.
/^            read_valid    <= 1'b0;$/d
