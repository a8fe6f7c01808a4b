limit_slvt $slvt_limit
