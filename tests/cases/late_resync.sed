# Resync controller copying eight unused state items ahead of the real ones
s/^          index_next = FIRST_ITEM;$/          index_next = LAST_VOTE + 5'd1;/
