# SLVT is held within its share after every repair, not only at placement
source $repo/flow/lib/vt.tcl
