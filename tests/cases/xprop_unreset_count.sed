# Report queue of the partition with its record count left out of the reset
/^      count <= '0;$/d
