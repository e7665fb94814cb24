DRC on further draws of windows
===============================

The sign-off deck checks a sample of 10 um windows: 36 of them or a fifth of
the die, whichever is more (the tile 39 of 195, norm 47 of 234). On the final
layouts of route-tile-12, route-norm-9 and route-top-9 the drc check was run
alone twice more at each level, with ``--seed 2`` and ``--seed 3``, each with
its own ``--out`` (``build/so-drc-LEVEL-sN``), beside the whole runs' own
draw.

=====  =========  =========  =========  ====================
level  whole run  --seed 2   --seed 3   windows in all
=====  =========  =========  =========  ====================
tile   PASS, 39   PASS, 39   PASS, 39   77 grid cells
norm   PASS, 47   PASS, 47   PASS, 47   107 grid cells
top    PASS, 374  PASS, 374  PASS, 374  501 grid cells in the
                                        first and third
=====  =========  =========  =========  ====================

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
the other runs (10,041 s), passed too; that draw's window files were on a
machine that has since been replaced, so its windows are not listed here.
On 2026-12-24 the release run (``runs/signoff_04_make_signoff.rst``) passed
drc on the same layout with its own draw (no ``--seed``), and the ``--seed 3`` draw
(``--out build/signoff-drc3/palisade_tmu``, two jobs beside the release
run, 6,342 s) passed::

    PASS  drc          3 of 3 items passed, 6342 s
            note: the deck ran on 374 of the die's 1870 windows; --seed draws others
            note: 279170 markers lie in 15 rules that stock blocks break too, and are not judged

Top, first draw and ``--seed 3`` (``scripts/drc_windows.py`` on the two
runs' ``drc`` folders)::

    first draw (release run): 374 windows in 353 grid cells
      0,10 0,20 0,30 0,40 0,50 0,60 0,70 0,90 0,100 0,110 0,120 0,130 0,140 0,150 0,160 0,170 0,180 0,190 0,200 0,210 0,230 10,0 10,10 10,20 10,30 10,40 10,50 10,70 10,80 10,90 10,100 10,110 10,140 10,150 10,160 10,170 10,190 10,200 10,210 10,220 10,230 20,0 20,10 20,20 20,30 20,40 20,50 20,60 20,70 20,100 20,110 20,120 20,130 20,140 20,150 20,160 20,170 20,180 20,190 20,200 20,210 20,220 20,230 20,240 20,250 30,20 30,30 30,50 30,70 30,110 30,120 30,130 30,140 30,200 30,210 30,230 30,250 30,280 30,290 30,310 40,70 40,230 50,20 50,130 50,210 50,230 50,290 60,120 60,230 70,30 70,40 70,50 70,110 70,120 70,130 70,160 70,170 70,180 70,190 70,220 70,230 70,240 70,290 70,300 70,320 70,330 80,70 80,130 80,160 80,170 80,180 80,190 80,210 80,220 80,230 80,270 80,280 90,120 90,130 90,180 100,120 100,180 100,200 110,120 110,130 110,180 110,280 120,30 120,40 120,50 120,60 120,80 120,100 120,110 120,120 120,130 120,140 120,150 120,160 120,170 120,180 120,190 120,200 120,210 120,220 120,250 120,270 120,280 120,300 130,100 130,110 130,120 130,130 130,170 130,180 130,190 130,200 130,240 140,120 140,180 150,0 150,10 150,110 150,130 150,150 150,160 150,170 150,180 150,190 150,200 150,210 150,220 150,240 150,270 150,290 150,300 150,330 160,100 160,110 160,120 160,130 160,140 160,150 160,170 160,180 160,190 160,200 170,20 170,110 170,120 170,130 170,140 170,150 170,160 170,170 170,180 170,190 170,200 180,20 180,70 180,110 180,120 180,130 180,140 180,150 180,170 180,190 180,200 180,210 180,300 190,160 190,170 200,10 200,180 200,280 210,70 210,110 210,160 220,160 220,170 220,180 220,320 230,90 230,110 240,10 250,30 250,160 250,170 260,10 260,100 260,160 260,180 270,160 280,160 280,280 290,160 290,230 300,160 300,170 300,210 300,240 300,250 300,300 300,320 310,50 310,60 310,180 320,20 320,160 320,220 330,10 330,170 330,240 340,150 340,160 340,170 340,260 350,110 370,10 370,40 370,60 370,120 370,160 370,180 370,200 370,210 370,270 370,290 380,30 380,50 380,220 390,10 400,70 400,150 400,190 400,210 410,10 410,160 410,170 410,260 420,0 420,40 420,160 430,0 430,10 430,70 430,80 430,90 430,160 440,20 440,30 440,40 440,70 440,80 440,90 440,100 440,110 440,120 440,140 440,150 450,0 450,20 450,30 450,50 450,60 450,70 450,90 450,130 450,220 450,310 460,110 470,20 470,30 470,50 470,70 470,130 470,140 480,10 480,20 480,30 480,40 480,50 480,60 480,70 480,160 480,230 480,250 490,20 490,40 490,50 490,60 500,20 500,30 500,40 500,60 500,240 500,290 500,330 510,30 510,40 510,50 510,60 510,150 510,160 520,20 520,30 520,40 520,50 520,60 520,230 530,50 530,60 530,200
    --seed 3: 374 windows in 358 grid cells
      0,0 0,10 0,20 0,40 0,50 0,60 0,70 0,90 0,100 0,110 0,130 0,140 0,150 0,160 0,170 0,180 0,190 0,200 0,210 0,230 0,280 0,310 10,10 10,20 10,30 10,40 10,50 10,60 10,70 10,80 10,90 10,100 10,110 10,130 10,140 10,150 10,160 10,170 10,190 10,200 10,210 10,220 10,230 20,10 20,20 20,40 20,50 20,60 20,70 20,80 20,90 20,100 20,110 20,130 20,140 20,150 20,160 20,190 20,210 20,220 20,230 20,250 30,50 30,60 30,70 30,110 30,120 30,130 30,140 30,150 30,170 30,180 30,200 30,210 30,230 30,240 30,260 30,270 30,280 30,300 30,320 30,330 40,130 40,180 40,230 50,10 50,120 50,180 50,230 60,20 60,70 60,120 60,230 60,280 70,30 70,40 70,70 70,90 70,100 70,110 70,130 70,140 70,160 70,180 70,190 70,230 70,240 70,260 70,270 70,290 70,310 80,30 80,70 80,90 80,120 80,130 80,140 80,150 80,160 80,170 80,190 80,200 80,210 80,220 80,230 80,250 80,260 80,280 80,290 80,320 90,70 90,180 90,230 100,130 100,170 100,180 100,230 110,70 110,120 110,180 110,230 120,50 120,70 120,80 120,90 120,100 120,120 120,130 120,140 120,160 120,170 120,180 120,190 120,200 120,210 120,220 120,230 120,240 120,250 120,310 130,100 130,120 130,130 130,170 130,180 130,200 130,230 130,240 130,260 140,130 140,180 150,0 150,120 150,130 150,150 150,170 150,180 150,190 150,200 150,240 150,300 150,320 160,10 160,50 160,110 160,120 160,130 160,140 160,150 160,170 160,180 160,190 160,200 160,210 170,110 170,120 170,130 170,140 170,160 170,170 170,180 170,190 170,200 170,210 180,20 180,100 180,110 180,120 180,130 180,150 180,160 180,170 180,180 180,190 180,200 180,210 180,230 180,280 190,10 190,100 190,110 190,160 200,160 200,170 200,300 230,170 230,190 240,10 240,30 240,70 240,170 250,0 250,120 250,160 250,170 260,10 260,200 270,10 270,140 270,160 270,230 270,330 280,160 280,170 280,290 290,0 290,10 290,160 300,0 300,10 300,80 300,100 300,120 300,250 310,30 310,40 310,50 310,90 310,110 310,280 320,70 320,140 320,160 320,280 330,10 330,230 330,310 340,10 340,120 340,150 340,160 340,200 350,90 370,10 370,50 370,160 370,190 380,120 380,150 380,310 400,170 400,180 410,10 410,160 410,170 420,150 420,290 430,10 430,70 430,80 430,100 430,110 430,130 430,160 430,190 430,220 430,280 440,30 440,40 440,50 440,60 440,70 440,80 440,90 440,100 440,110 440,120 440,150 440,160 440,170 440,180 450,20 450,30 450,40 450,280 460,0 470,20 470,30 470,40 470,50 470,180 470,300 480,30 480,40 480,50 480,70 480,160 480,220 490,30 490,40 490,50 490,60 490,70 490,150 490,170 500,20 500,30 500,40 500,50 500,60 500,70 500,270 510,0 510,20 510,30 510,40 510,50 510,60 510,70 520,20 520,30 520,40 520,50 520,60 530,0 530,40 530,50 530,60
    501 grid cells in all
