DRC on further draws of windows
===============================

The sign-off deck checks a sample of 10 um windows: 36 of them or a fifth of
the die, whichever is more (the tile 39 of 195, norm 47 of 234). On the final
layouts of route-tile-12, route-norm-9 and route-top-9 we ran the drc check
alone twice more at each level, with ``--seed 2`` and ``--seed 3``, each with
its own ``--out`` (``build/so-drc-LEVEL-sN``), beside the whole runs' own
draw.

=====  =========  ========  ========  ==============
level  whole run  --seed 2  --seed 3  windows in all
=====  =========  ========  ========  ==============
tile   PASS, 39   PASS, 39  PASS, 39  77 grid cells
norm   PASS, 47   PASS, 47  PASS, 47  107 grid cells
=====  =========  ========  ========  ==============

No draw found a marker outside the rules that stock blocks also break (22,711
to 31,841 such markers a draw, not judged). The lists below come from
``scripts/drc_windows.py``, which reads each window's GDS in the runs'
``drc`` folders and names it by the 10 um grid cell (x, y in um from the die's
origin) of its smallest layer box. Windows are not aligned to that grid, so
two windows of one draw can share a cell (the tile's 39 windows fall in 37).

Tile::

    first draw (whole run): 39 windows in 37 grid cells
      0,20 0,40 0,90 10,40 10,70 10,100 10,110 20,10 20,80 30,0 30,40 30,50 30,70 30,80 40,10 40,30 40,40 40,60 40,80 50,40 50,70 60,30 60,50 60,70 60,100 70,0 70,10 70,40 70,50 70,60 70,80 80,20 100,20 100,80 100,100 110,30 110,70
    --seed 2: 39 windows in 37 grid cells
      10,20 10,40 10,90 20,20 20,60 30,10 30,50 30,60 30,80 40,80 50,0 50,10 50,30 50,40 50,80 50,90 60,10 60,70 60,80 70,10 70,20 70,40 70,80 80,30 80,70 90,20 90,30 90,60 100,30 100,50 100,80 100,100 110,0 110,10 110,40 110,70 110,80
    --seed 3: 39 windows in 37 grid cells
      0,40 0,80 0,100 10,30 10,60 10,70 10,80 10,90 10,110 20,30 20,80 30,70 40,40 40,60 40,70 40,80 50,30 50,110 50,120 60,10 60,80 60,100 70,0 70,10 70,60 70,70 80,70 90,30 90,50 90,60 90,70 90,80 100,40 100,50 100,80 100,90 110,0
    77 grid cells in all

Norm::

    first draw (whole run): 47 windows in 47 grid cells
      0,40 0,80 0,90 0,170 0,190 10,0 10,60 10,70 10,90 10,150 10,190 10,220 20,140 20,160 20,170 20,180 30,20 30,90 30,130 30,140 40,0 40,30 40,50 40,60 40,80 40,90 40,130 40,150 40,200 40,210 50,10 50,50 50,70 50,80 50,130 60,80 60,90 60,100 60,120 60,150 70,10 70,20 70,50 70,90 70,120 70,130 80,40
    --seed 2: 47 windows in 46 grid cells
      0,50 0,70 0,80 0,140 0,150 10,10 10,80 10,90 10,110 10,170 10,180 10,220 10,230 20,120 20,140 30,90 30,120 30,140 30,250 40,30 40,80 40,110 40,120 40,140 40,160 40,200 40,220 40,230 50,10 50,40 50,60 50,70 50,80 50,100 50,140 60,0 60,50 70,10 70,20 70,150 80,0 80,30 80,90 80,110 80,130 80,140
    --seed 3: 47 windows in 46 grid cells
      0,10 0,20 0,30 0,220 0,230 0,240 10,10 10,30 10,40 10,50 10,60 10,80 10,100 10,140 10,160 10,210 20,80 20,100 20,110 20,120 20,140 20,240 30,70 40,0 40,20 40,30 40,60 40,70 40,100 40,150 40,170 40,180 40,190 40,200 40,210 40,220 50,100 50,150 60,30 60,120 70,10 70,50 70,90 80,0 80,50 80,60
    107 grid cells in all

Top: the whole run on route-top-9 passed drc on its draw of 374 of the die's
1,870 windows, and the ``--seed 2`` draw of another 374, at two jobs beside
the other runs (10,041 s), passed too. The ``--seed 3`` draw was not run, so
the top has two draws where the partitions have three.
