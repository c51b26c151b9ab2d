Timing models against the routed block
======================================

The Liberty models that ``make views`` writes must carry clk_core's insertion delay, so that the
level above sees the block's own clock latency in every port arc. We checked this on the routed
database of commit e51f266 with ``make view_check``, which times five port paths twice at each
corner. Once in the routed block with its SPEF, and once as the level above would see them, with
the model as one instance in a top of the same ports. Both sessions read the same constraints
(``func.sdc``), with the same BUFx2 port drivers, 3 fF loads and 5% derates, and with clocks
propagated. Clock uncertainty is set to 0 in both, because the model leaves it to the level
above.

An input's setup and hold count from its arrival at the port to the clock edge at the clock
port. An output's late and early delays count from that edge to the output. A pair passes when
model and block agree within 2 ps. That is under half of what the clock port's driving cell adds
at SS (4.1 ps on the dmd_i[0] path, 2.7 ps of it at the port), so a model that counts the driver
a second time fails.

Result
------

Every pair agrees within 0.31 ps, so the models carry the insertion delay and no change to the
writer was needed for it. For comparison, the last column holds an SS model written on purpose
from the same database with ideal clocks. The check fails on it, with 10 of the 20 pairs off by
108 to 273 ps (``VIEW CHECK FAIL: 10 figures differ by more than 2.0 ps``).

.. list-table::
   :header-rows: 1

   * - Port
     - Figure (ps)
     - SS block
     - SS model
     - FF block
     - FF model
     - SS model, ideal clocks
   * - ``dfe_data[0]``
     - setup
     - 59.20
     - 59.29
     - 13.33
     - 13.38
     - 197.17
   * - ``dfe_data[0]``
     - hold
     - 47.97
     - 47.93
     - 46.41
     - 46.38
     - -111.66
   * - ``dmd_i[0]``
     - late
     - 533.78
     - 533.95
     - 296.00
     - 296.19
     - 274.64
   * - ``dmd_i[0]``
     - early
     - 451.12
     - 450.82
     - 255.70
     - 255.52
     - 229.31
   * - ``corr_ready``
     - setup
     - 122.37
     - 122.43
     - 50.86
     - 50.89
     - 347.46
   * - ``corr_ready``
     - hold
     - 147.25
     - 147.23
     - 117.71
     - 117.70
     - -113.04
   * - ``ho_time[0]``
     - setup
     - -35.37
     - -35.31
     - -56.71
     - -56.68
     - 202.76
   * - ``ho_time[0]``
     - hold
     - 132.97
     - 132.93
     - 112.55
     - 112.53
     - -139.97
   * - ``cfg_out_frame``
     - late
     - 406.36
     - 406.53
     - 206.78
     - 206.84
     - 280.16
   * - ``cfg_out_frame``
     - early
     - 347.69
     - 347.60
     - 179.71
     - 179.51
     - 240.09

Note that the ideal-clock model still has its ``min_clock_tree_path`` and ``max_clock_tree_path``
groups, so their presence in a model shows nothing. Only the arcs do.

The clock-to-output arcs are stored without the 5% derate, and the setup and hold constraints
with it. At SS the late table of ``dmd_i[0]`` gives about 504 ps where the block, without port
drivers, times 529.7 ps, which is 1.05 times as much. The level above must therefore derate the
block's cell delays by 5% early and late, as ``common.sdc`` does here, or it sees the outputs 5%
early. An SS model written with the ``set_driving_cell`` lines left in the constraints also
agreed within 0.31 ps, so the router in use keeps the port driver out of the arcs. The writer still
drops those lines.

Release layout
--------------

``make signoff`` ran the same check on the release layout (commit 4078973), where every pair again
agrees, within 0.38 ps (``VIEW CHECK PASS: every figure within 2.0 ps``):

.. list-table::
   :header-rows: 1

   * - Port
     - Figure (ps)
     - SS block
     - SS model
     - FF block
     - FF model
   * - ``dfe_data[0]``
     - setup
     - 49.13
     - 49.18
     - 7.83
     - 7.87
   * - ``dfe_data[0]``
     - hold
     - 44.42
     - 44.41
     - 47.16
     - 47.14
   * - ``dmd_i[0]``
     - late
     - 601.24
     - 601.50
     - 331.04
     - 331.29
   * - ``dmd_i[0]``
     - early
     - 519.04
     - 518.66
     - 286.88
     - 286.71
   * - ``corr_ready``
     - setup
     - 122.97
     - 123.03
     - 41.52
     - 41.54
   * - ``corr_ready``
     - hold
     - 157.10
     - 157.07
     - 119.87
     - 119.87
   * - ``ho_time[0]``
     - setup
     - -71.90
     - -71.84
     - -71.47
     - -71.44
   * - ``ho_time[0]``
     - hold
     - 162.00
     - 161.96
     - 123.90
     - 123.88
   * - ``cfg_out_frame``
     - late
     - 316.32
     - 316.47
     - 169.58
     - 169.69
   * - ``cfg_out_frame``
     - early
     - 271.38
     - 271.36
     - 146.99
     - 146.84

Views
-----

On this database ``make views`` with 4 threads took 4 s for the abstract and netlist, and 22 to
27 s for each corner's model and SPEF. Two builds from the same database gave the same bytes for
the abstract, both models and the netlist, and no written view holds a date. Each model session
warns that path exceptions with ``-through`` or ``-to`` are left out, so the model may be too
tight. In ``func.sdc`` those are the bounds between clocks, and the five compared paths each stay
within one clock. The check itself took 22 s for both corners.

Not checked
-----------

Only five of the 263 ports are compared. The models are written from the func mode alone, so
shift timing is not in them. The committed copies in ``views/`` come from the release layout, and
sign-off's rebuilt check found them equal to the views of the clean release build.
