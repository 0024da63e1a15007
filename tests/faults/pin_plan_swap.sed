# Two ingress pins swapped
s/,mesh_in_flit\[5\],/,swapped,/
s/,mesh_in_flit\[6\],/,mesh_in_flit[5],/
s/,swapped,/,mesh_in_flit[6],/
