# Top DEF whose eight grid spare groups carry other names, which leaves 16 spare groups
s/\bspare_grid_/keep_grid_/g
