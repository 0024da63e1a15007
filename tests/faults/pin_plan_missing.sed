# The register chain's scan output left out
/,scan_out\[17\],/d
