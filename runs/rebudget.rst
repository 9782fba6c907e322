Rebudget of the partition
=========================

The partition has one constraint set, written for any of its four places in the top.
Its first budgets are those of the specification's budget section: feedthrough 6.2 ns in and out, south ports 7.0 ns, scan ports 12.5 ns in the shift mode, and -0.2 ns as the minimum of every input and output.
This record holds the single change to that set, taken from the first flat timing of both levels.

First flat timing
-----------------

The first flat run read the routed top of run ``r1`` (commit 77aedd7, its ``6_final.v`` and ``6_final.spef`` from the flow) and the partition of run ``v2`` as exported and extracted by its sign-off run (``layout/final.v`` and the calibre SPEF of each corner), in ``make flat-timing`` (``scripts/flat_timing.sh``).
Setup at ss was met everywhere in the functional mode (worst +0.092 ns, at the scan input of ``u_part0``) and hold was met at both corners (worst +0.012 ns at ff).
The budget check found three kinds of miss:

- In the shift mode the scan paths reach the partition pins 14.0 to 15.4 ns after the mean clock arrival, against 12.5 ns. The top's scan pins are not registered, so the top's own 12.5 ns at its pins grows by up to 2.9 ns of wire from the south edge to the partition pins. The flat setup slack of these paths is still +30.9 ns or more.
- In the functional mode the scan paths reach the partition pins at 7.0 to 8.4 ns, against 7.0 ns, for the same reason, because the top took its configuration budget of 5.5 ns at the scan pins.
- At ff the hold outside part of the south outputs was -0.209 to -0.247 ns against a minimum of -0.2 ns (measurements of ``u_part1`` and ``u_part3``, table requests of ``u_part3``). The top's capture registers of these ports are clocked up to 0.25 ns after the partition's own mean.

The clock arrival at the partition registers was within 0.15 ns of the top registers' mean at ss (-0.108 to -0.026 ns) but not at ff, where ``u_part2`` was at -0.155 ns. That is a fault of the top's clock tree, not of a budget, and the top now puts a clock buffer at the ``clk`` pins of ``u_part2`` and ``u_part3``.

Change
------

.. list-table::
   :header-rows: 1

   * - Port group
     - Mode
     - First budget (min/max, ns)
     - New budget (min/max, ns)
     - Reason
   * - ``scan_in``, ``scan_out``
     - shift
     - -0.2/12.5
     - -0.2/20.0
     - 15.4 ns measured outside. The partition keeps 29.6 ns of the 50 ns period inside.
   * - ``meas_valid``, ``meas_data``, ``tbl_*_req``, ``tbl_*_addr``
     - func, shift
     - -0.2/7.0
     - -0.3/7.0
     - -0.247 ns measured outside at ff. The partition must hold these outputs 0.3 ns after its clock.
   * - ``scan_in``, ``scan_out``
     - func
     - -0.2/7.0
     - unchanged
     - The top's own budget at its scan pins in this mode, which carry no data, is lowered from 5.5 ns to 4.0 ns instead, which puts every instance inside 7.0 ns.

Every other group keeps its first budget, because each met it in every instance with at least 0.49 ns of setup margin and 0.21 ns of hold margin at both corners.
The change is applied to ``constraints/corr_part_func.sdc``, ``constraints/corr_part_shift.sdc`` and the port entries of ``signoff/corr_part.toml``, and no instance has constraints of its own.

Flat figures before the change
------------------------------

The tables below were written by ``scripts/flat_timing.sh`` (``build/flat/ports_func.rst`` and ``ports_shift.rst``) from the first flat run.
The outside part counts from the mean clock arrival at the instance's own registers to the first cell inside the instance, and the margin is the budget less the outside part (setup) or the outside part less the minimum (hold).

func mode (ns):

========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========
Instance  Port group          Dir  Pins  Budget min/max  ss setup slack  ss outside  ss margin  ss hold slack  ss outside min  ss margin  ff hold slack  ff outside min  ff margin
========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========
u_part0   feedthrough in      in   145   -0.2/6.2        +2.100          +5.708      +0.492     +1.248         +0.016          +0.216     +0.350         +0.017          +0.217
u_part0   feedthrough out     out  145   -0.2/6.2        +4.425          +4.140      +2.060     +3.680         +1.764          +1.964     +1.110         +0.548          +0.748
u_part0   samples             in   5     -0.2/7.0        +6.545          +2.016      +4.984     +3.181         +0.716          +0.916     +1.079         +0.357          +0.557
u_part0   configuration       in   33    -0.2/7.0        +4.776          +3.120      +3.880     +2.742         +0.719          +0.919     +0.970         +0.343          +0.543
u_part0   measurements        out  33    -0.2/7.0        +7.787          +2.030      +4.970     +0.910         +0.005          +0.205     +0.081         -0.191          +0.009
u_part0   measurement credit  in   1     -0.2/7.0        +7.371          +1.354      +5.646     +2.973         +0.594          +0.794     +1.045         +0.305          +0.505
u_part0   gps request         out  10    -0.2/7.0        +7.548          +2.250      +4.750     +0.876         +0.017          +0.217     +0.067         -0.187          +0.013
u_part0   gps read data       in   33    -0.2/7.0        +4.500          +3.257      +3.743     +2.567         +0.539          +0.739     +0.872         +0.283          +0.483
u_part0   bds request         out  10    -0.2/7.0        +8.678          +1.242      +5.758     +0.876         +0.012          +0.212     +0.073         -0.178          +0.022
u_part0   bds read data       in   33    -0.2/7.0        +4.524          +3.077      +3.923     +3.360         +0.601          +0.801     +1.145         +0.296          +0.496
u_part0   sec request         out  11    -0.2/7.0        +7.596          +2.687      +4.313     +1.097         +0.032          +0.232     +0.120         -0.185          +0.015
u_part0   sec read data       in   9     -0.2/7.0        +4.964          +3.304      +3.696     +3.746         +0.476          +0.676     +1.268         +0.222          +0.422
u_part0   reset               in   1     -0.2/7.0        +6.461          +1.988      +5.012     +3.382         +0.797          +0.997     +1.166         +0.398          +0.598
u_part0   scan in             in   4     -0.2/7.0        +0.092          +8.375      -1.375     +2.629         +0.801          +1.001     +1.005         +0.330          +0.530
u_part0   scan out            out  4     -0.2/7.0        +1.310          +7.398      -0.398     +1.939         +0.842          +1.042     +0.549         +0.186          +0.386
u_part1   feedthrough in      in   145   -0.2/6.2        +4.425          +3.566      +2.634     +3.680         +1.182          +1.382     +1.110         +0.365          +0.565
u_part1   feedthrough out     out  145   -0.2/6.2        +4.203          +4.360      +1.840     +3.661         +1.747          +1.947     +1.117         +0.556          +0.756
u_part1   samples             in   5     -0.2/7.0        +7.056          +1.423      +5.577     +2.757         +0.614          +0.814     +0.927         +0.309          +0.509
u_part1   configuration       in   33    -0.2/7.0        +6.434          +1.754      +5.246     +2.758         +0.641          +0.841     +0.980         +0.318          +0.518
u_part1   measurements        out  33    -0.2/7.0        +7.339          +2.380      +4.620     +0.722         -0.155          +0.045     +0.012         -0.247          -0.047
u_part1   measurement credit  in   1     -0.2/7.0        +7.365          +1.355      +5.645     +3.096         +0.474          +0.674     +1.027         +0.251          +0.451
u_part1   gps request         out  10    -0.2/7.0        +8.378          +1.823      +5.177     +1.292         +0.350          +0.550     +0.231         -0.056          +0.144
u_part1   gps read data       in   33    -0.2/7.0        +5.718          +2.260      +4.740     +2.167         +0.191          +0.391     +0.730         +0.149          +0.349
u_part1   bds request         out  10    -0.2/7.0        +7.720          +2.328      +4.672     +1.301         +0.372          +0.572     +0.232         -0.048          +0.152
u_part1   bds read data       in   33    -0.2/7.0        +5.271          +2.843      +4.157     +3.376         +0.632          +0.832     +1.171         +0.311          +0.511
u_part1   sec request         out  11    -0.2/7.0        +8.372          +1.417      +5.583     +1.173         +0.181          +0.381     +0.172         -0.113          +0.087
u_part1   sec read data       in   9     -0.2/7.0        +5.623          +2.780      +4.220     +3.295         +0.565          +0.765     +1.197         +0.283          +0.483
u_part1   reset               in   1     -0.2/7.0        +7.475          +1.061      +5.939     +2.519         +0.361          +0.561     +0.873         +0.210          +0.410
u_part1   scan in             in   4     -0.2/7.0        +1.853          +7.006      -0.006     +2.134         +0.291          +0.491     +0.667         +0.110          +0.310
u_part1   scan out            out  4     -0.2/7.0        +1.486          +7.052      -0.052     +1.734         +0.842          +1.042     +0.555         +0.187          +0.387
u_part2   feedthrough in      in   145   -0.2/6.2        +4.203          +3.668      +2.532     +3.661         +1.282          +1.482     +1.117         +0.419          +0.619
u_part2   feedthrough out     out  145   -0.2/6.2        +4.432          +4.136      +2.064     +3.683         +1.764          +1.964     +1.108         +0.545          +0.745
u_part2   samples             in   5     -0.2/7.0        +7.428          +1.056      +5.944     +2.476         +0.348          +0.548     +0.825         +0.204          +0.404
u_part2   configuration       in   33    -0.2/7.0        +6.655          +1.451      +5.549     +2.541         +0.360          +0.560     +0.888         +0.208          +0.408
u_part2   measurements        out  33    -0.2/7.0        +7.502          +2.308      +4.692     +1.075         +0.169          +0.369     +0.159         -0.113          +0.087
u_part2   measurement credit  in   1     -0.2/7.0        +7.531          +1.189      +5.811     +2.839         +0.446          +0.646     +0.984         +0.240          +0.440
u_part2   gps request         out  10    -0.2/7.0        +8.476          +1.677      +5.323     +1.035         +0.178          +0.378     +0.129         -0.120          +0.080
u_part2   gps read data       in   33    -0.2/7.0        +5.779          +2.325      +4.675     +2.246         +0.263          +0.463     +0.757         +0.173          +0.373
u_part2   bds request         out  10    -0.2/7.0        +8.096          +2.003      +4.997     +1.568         +0.487          +0.687     +0.350         -0.013          +0.187
u_part2   bds read data       in   33    -0.2/7.0        +5.064          +2.758      +4.242     +2.862         +0.382          +0.582     +1.001         +0.217          +0.417
u_part2   sec request         out  11    -0.2/7.0        +8.203          +1.579      +5.421     +1.391         +0.340          +0.540     +0.231         -0.049          +0.151
u_part2   sec read data       in   9     -0.2/7.0        +4.705          +3.754      +3.246     +3.029         +0.267          +0.467     +1.164         +0.172          +0.372
u_part2   reset               in   1     -0.2/7.0        +7.640          +0.900      +6.100     +2.386         +0.222          +0.422     +0.823         +0.158          +0.358
u_part2   scan in             in   4     -0.2/7.0        +0.919          +7.697      -0.697     +2.482         +0.833          +1.033     +0.948         +0.439          +0.639
u_part2   scan out            out  4     -0.2/7.0        +2.025          +6.997      +0.003     +1.782         +0.827          +1.027     +0.533         +0.186          +0.386
u_part3   feedthrough in      in   145   -0.2/6.2        +4.432          +3.560      +2.640     +3.683         +1.182          +1.382     +1.108         +0.361          +0.561
u_part3   feedthrough out     out  145   -0.2/6.2        +3.651          +5.240      +0.960     +1.656         +0.558          +0.758     +0.499         +0.182          +0.382
u_part3   samples             in   5     -0.2/7.0        +7.449          +1.032      +5.968     +2.413         +0.277          +0.477     +0.787         +0.168          +0.368
u_part3   configuration       in   33    -0.2/7.0        +6.021          +2.053      +4.947     +2.780         +0.586          +0.786     +0.969         +0.279          +0.479
u_part3   measurements        out  33    -0.2/7.0        +7.692          +2.328      +4.672     +0.787         -0.099          +0.101     +0.060         -0.213          -0.013
u_part3   measurement credit  in   1     -0.2/7.0        +7.419          +1.305      +5.695     +2.885         +0.591          +0.791     +0.990         +0.282          +0.482
u_part3   gps request         out  10    -0.2/7.0        +7.773          +1.990      +5.010     +0.758         -0.100          +0.100     +0.151         -0.209          -0.009
u_part3   gps read data       in   33    -0.2/7.0        +4.233          +4.193      +2.807     +2.873         +0.783          +0.983     +0.965         +0.359          +0.559
u_part3   bds request         out  10    -0.2/7.0        +8.789          +1.127      +5.873     +0.721         -0.140          +0.060     +0.028         -0.227          -0.027
u_part3   bds read data       in   33    -0.2/7.0        +5.178          +2.974      +4.026     +3.334         +0.734          +0.934     +1.186         +0.333          +0.533
u_part3   sec request         out  11    -0.2/7.0        +7.776          +2.347      +4.653     +1.382         +0.423          +0.623     +0.288         -0.006          +0.194
u_part3   sec read data       in   9     -0.2/7.0        +4.710          +3.747      +3.253     +3.757         +1.526          +1.726     +1.369         +0.640          +0.840
u_part3   reset               in   1     -0.2/7.0        +7.141          +1.397      +5.603     +2.847         +0.660          +0.860     +0.979         +0.312          +0.512
u_part3   scan in             in   4     -0.2/7.0        +0.796          +7.335      -0.335     +3.074         +0.826          +1.026     +1.293         +0.690          +0.890
u_part3   scan out            out  4     -0.2/7.0        +0.969          +7.559      -0.559     +1.974         +0.868          +1.068     +0.572         +0.186          +0.386
========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========

shift mode (ns):

========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========
Instance  Port group          Dir  Pins  Budget min/max  ss setup slack  ss outside  ss margin  ss hold slack  ss outside min  ss margin  ff hold slack  ff outside min  ff margin
========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========
u_part0   feedthrough in      in   145   -0.2/6.2        +39.882         +5.708      +0.492     +1.248         +0.016          +0.216     +0.350         +0.017          +0.217
u_part0   feedthrough out     out  145   -0.2/6.2        +42.207         +4.140      +2.060     +3.680         +1.764          +1.964     +1.110         +0.548          +0.748
u_part0   samples             in   5     -0.2/7.0        +44.327         +2.016      +4.984     +3.181         +0.716          +0.916     +1.079         +0.357          +0.557
u_part0   configuration       in   33    -0.2/7.0        +42.558         +3.120      +3.880     +2.742         +0.719          +0.919     +0.970         +0.343          +0.543
u_part0   measurements        out  33    -0.2/7.0        +45.569         +2.030      +4.970     +0.910         +0.005          +0.205     +0.081         -0.191          +0.009
u_part0   measurement credit  in   1     -0.2/7.0        +45.153         +1.354      +5.646     +2.973         +0.594          +0.794     +1.045         +0.305          +0.505
u_part0   gps request         out  10    -0.2/7.0        +45.330         +2.250      +4.750     +0.876         +0.017          +0.217     +0.067         -0.187          +0.013
u_part0   gps read data       in   33    -0.2/7.0        +42.282         +3.257      +3.743     +2.567         +0.539          +0.739     +0.872         +0.283          +0.483
u_part0   bds request         out  10    -0.2/7.0        +46.460         +1.242      +5.758     +0.876         +0.012          +0.212     +0.073         -0.178          +0.022
u_part0   bds read data       in   33    -0.2/7.0        +42.306         +3.077      +3.923     +3.360         +0.601          +0.801     +1.145         +0.296          +0.496
u_part0   sec request         out  11    -0.2/7.0        +45.378         +2.687      +4.313     +1.097         +0.032          +0.232     +0.120         -0.185          +0.015
u_part0   sec read data       in   9     -0.2/7.0        +42.746         +3.304      +3.696     +3.746         +0.476          +0.676     +1.268         +0.222          +0.422
u_part0   reset               in   1     -0.2/7.0        +44.243         +1.988      +5.012     +3.382         +0.797          +0.997     +1.166         +0.398          +0.598
u_part0   scan in             in   4     -0.2/12.5       +30.874         +15.375     -2.875     +2.629         +0.801          +1.001     +1.005         +0.330          +0.530
u_part0   scan out            out  4     -0.2/12.5       +32.092         +14.398     -1.898     +1.939         +0.842          +1.042     +0.549         +0.186          +0.386
u_part1   feedthrough in      in   145   -0.2/6.2        +42.207         +3.566      +2.634     +3.680         +1.182          +1.382     +1.110         +0.365          +0.565
u_part1   feedthrough out     out  145   -0.2/6.2        +41.985         +4.360      +1.840     +3.661         +1.747          +1.947     +1.117         +0.556          +0.756
u_part1   samples             in   5     -0.2/7.0        +44.838         +1.423      +5.577     +2.757         +0.614          +0.814     +0.927         +0.309          +0.509
u_part1   configuration       in   33    -0.2/7.0        +44.216         +1.754      +5.246     +2.758         +0.641          +0.841     +0.980         +0.318          +0.518
u_part1   measurements        out  33    -0.2/7.0        +45.121         +2.380      +4.620     +0.722         -0.155          +0.045     +0.012         -0.247          -0.047
u_part1   measurement credit  in   1     -0.2/7.0        +45.147         +1.355      +5.645     +3.096         +0.474          +0.674     +1.027         +0.251          +0.451
u_part1   gps request         out  10    -0.2/7.0        +46.160         +1.823      +5.177     +1.292         +0.350          +0.550     +0.231         -0.056          +0.144
u_part1   gps read data       in   33    -0.2/7.0        +43.500         +2.260      +4.740     +2.167         +0.191          +0.391     +0.730         +0.149          +0.349
u_part1   bds request         out  10    -0.2/7.0        +45.502         +2.328      +4.672     +1.301         +0.372          +0.572     +0.232         -0.048          +0.152
u_part1   bds read data       in   33    -0.2/7.0        +43.053         +2.843      +4.157     +3.376         +0.632          +0.832     +1.171         +0.311          +0.511
u_part1   sec request         out  11    -0.2/7.0        +46.154         +1.417      +5.583     +1.173         +0.181          +0.381     +0.172         -0.113          +0.087
u_part1   sec read data       in   9     -0.2/7.0        +43.405         +2.780      +4.220     +3.295         +0.565          +0.765     +1.197         +0.283          +0.483
u_part1   reset               in   1     -0.2/7.0        +45.257         +1.061      +5.939     +2.519         +0.361          +0.561     +0.873         +0.210          +0.410
u_part1   scan in             in   4     -0.2/12.5       +32.635         +14.006     -1.506     +2.134         +0.291          +0.491     +0.667         +0.110          +0.310
u_part1   scan out            out  4     -0.2/12.5       +32.268         +14.052     -1.552     +1.734         +0.842          +1.042     +0.555         +0.187          +0.387
u_part2   feedthrough in      in   145   -0.2/6.2        +41.985         +3.668      +2.532     +3.661         +1.282          +1.482     +1.117         +0.419          +0.619
u_part2   feedthrough out     out  145   -0.2/6.2        +42.214         +4.136      +2.064     +3.683         +1.764          +1.964     +1.108         +0.545          +0.745
u_part2   samples             in   5     -0.2/7.0        +45.210         +1.056      +5.944     +2.476         +0.348          +0.548     +0.825         +0.204          +0.404
u_part2   configuration       in   33    -0.2/7.0        +44.437         +1.451      +5.549     +2.541         +0.360          +0.560     +0.888         +0.208          +0.408
u_part2   measurements        out  33    -0.2/7.0        +45.284         +2.308      +4.692     +1.075         +0.169          +0.369     +0.159         -0.113          +0.087
u_part2   measurement credit  in   1     -0.2/7.0        +45.313         +1.189      +5.811     +2.839         +0.446          +0.646     +0.984         +0.240          +0.440
u_part2   gps request         out  10    -0.2/7.0        +46.258         +1.677      +5.323     +1.035         +0.178          +0.378     +0.129         -0.120          +0.080
u_part2   gps read data       in   33    -0.2/7.0        +43.561         +2.325      +4.675     +2.246         +0.263          +0.463     +0.757         +0.173          +0.373
u_part2   bds request         out  10    -0.2/7.0        +45.877         +2.003      +4.997     +1.568         +0.487          +0.687     +0.350         -0.013          +0.187
u_part2   bds read data       in   33    -0.2/7.0        +42.846         +2.758      +4.242     +2.862         +0.382          +0.582     +1.001         +0.217          +0.417
u_part2   sec request         out  11    -0.2/7.0        +45.985         +1.579      +5.421     +1.391         +0.340          +0.540     +0.231         -0.049          +0.151
u_part2   sec read data       in   9     -0.2/7.0        +42.487         +3.754      +3.246     +3.029         +0.267          +0.467     +1.164         +0.172          +0.372
u_part2   reset               in   1     -0.2/7.0        +45.422         +0.900      +6.100     +2.386         +0.222          +0.422     +0.823         +0.158          +0.358
u_part2   scan in             in   4     -0.2/12.5       +31.701         +14.697     -2.197     +2.482         +0.833          +1.033     +0.948         +0.439          +0.639
u_part2   scan out            out  4     -0.2/12.5       +32.807         +13.997     -1.497     +1.782         +0.827          +1.027     +0.533         +0.186          +0.386
u_part3   feedthrough in      in   145   -0.2/6.2        +42.214         +3.560      +2.640     +3.683         +1.182          +1.382     +1.108         +0.361          +0.561
u_part3   feedthrough out     out  145   -0.2/6.2        +41.433         +5.240      +0.960     +1.656         +0.558          +0.758     +0.499         +0.182          +0.382
u_part3   samples             in   5     -0.2/7.0        +45.231         +1.032      +5.968     +2.413         +0.277          +0.477     +0.787         +0.168          +0.368
u_part3   configuration       in   33    -0.2/7.0        +43.803         +2.053      +4.947     +2.780         +0.586          +0.786     +0.969         +0.279          +0.479
u_part3   measurements        out  33    -0.2/7.0        +45.474         +2.328      +4.672     +0.787         -0.099          +0.101     +0.060         -0.213          -0.013
u_part3   measurement credit  in   1     -0.2/7.0        +45.201         +1.305      +5.695     +2.885         +0.591          +0.791     +0.990         +0.282          +0.482
u_part3   gps request         out  10    -0.2/7.0        +45.555         +1.990      +5.010     +0.758         -0.100          +0.100     +0.151         -0.209          -0.009
u_part3   gps read data       in   33    -0.2/7.0        +42.015         +4.193      +2.807     +2.873         +0.783          +0.983     +0.965         +0.359          +0.559
u_part3   bds request         out  10    -0.2/7.0        +46.571         +1.127      +5.873     +0.721         -0.140          +0.060     +0.028         -0.227          -0.027
u_part3   bds read data       in   33    -0.2/7.0        +42.960         +2.974      +4.026     +3.334         +0.734          +0.934     +1.186         +0.333          +0.533
u_part3   sec request         out  11    -0.2/7.0        +45.558         +2.347      +4.653     +1.382         +0.423          +0.623     +0.288         -0.006          +0.194
u_part3   sec read data       in   9     -0.2/7.0        +42.492         +3.747      +3.253     +3.757         +1.526          +1.726     +1.369         +0.640          +0.840
u_part3   reset               in   1     -0.2/7.0        +44.923         +1.397      +5.603     +2.847         +0.660          +0.860     +0.979         +0.312          +0.512
u_part3   scan in             in   4     -0.2/12.5       +31.578         +14.335     -1.835     +3.074         +0.826          +1.026     +1.293         +0.690          +0.890
u_part3   scan out            out  4     -0.2/12.5       +31.751         +14.559     -2.059     +1.974         +0.868          +1.068     +0.572         +0.186          +0.386
========  ==================  ===  ====  ==============  ==============  ==========  =========  =============  ==============  =========  =============  ==============  =========

Flat figures after the change
-----------------------------

Not run yet.
