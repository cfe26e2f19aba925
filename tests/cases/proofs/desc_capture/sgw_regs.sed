# AHB takes a descriptor bank in the same cycle as its lane.
s/wire ahb_takes = desc_pending \& (desc_bank == bank) \& ~lane_reads;/wire ahb_takes = desc_pending \& (desc_bank == bank);/
