# Scan link tied low
# expect: shows no delayed copy of scan_in

# Tie the first scan flop's SI to 0, which cuts its chain in two
0,/\.SI([^)]*)/s//.SI(1'b0)/
