# Every LVT cell swapped to its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /
