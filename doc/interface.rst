Interface
=========

Sutri-IPG has one clock, ``clk``, and one reset, ``rst_n``. Every port of
``ipg_top`` is sampled or driven on the rising edge of ``clk``. Buses that
carry one field per port are packed by port, with port ``p`` in bits
``[p*W +: W]``. Cycle numbers in this document count rising edges of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - north
     - Fabric clock, 909 ps
   * - ``rst_n``
     - 1
     - in
     - east
     - Synchronous reset, active low
   * - ``rx_valid``
     - 8
     - in
     - north
     - A flit is on ``rx_flit`` for port p
   * - ``rx_vc``
     - 24
     - in
     - north
     - Link VC of the flit, ``{phase, index}``
   * - ``rx_flit``
     - 1024
     - in
     - north
     - Flit, 128 bits per port
   * - ``rx_credit_valid``
     - 8
     - out
     - north
     - One credit returned to the MAC for ``rx_credit_vc``
   * - ``rx_credit_vc``
     - 24
     - out
     - north
     - VC of the returned credit
   * - ``rx_link_up``
     - 8
     - out
     - north
     - Port is out of reset and enabled
   * - ``xb_valid``
     - 8
     - out
     - south
     - A flit is offered to the crossbar
   * - ``xb_port``
     - 48
     - out
     - south
     - Output port of the offered flit
   * - ``xb_vc``
     - 24
     - out
     - south
     - Output VC of the offered flit, ``{output phase, index}``
   * - ``xb_flit``
     - 1024
     - out
     - south
     - Offered flit
   * - ``xb_link_up``
     - 8
     - out
     - south
     - Port is out of reset and enabled
   * - ``xb_ready``
     - 8
     - in
     - south
     - The crossbar takes the offered flit in this cycle
   * - ``cr_send``
     - 64
     - in
     - east
     - A flit was sent on switch output o, from any input
   * - ``cr_send_phase``
     - 64
     - in
     - east
     - Phase of that flit's output VC
   * - ``cr_return``
     - 64
     - in
     - east
     - A credit was returned on switch output o
   * - ``cr_return_phase``
     - 64
     - in
     - east
     - Phase of the returned credit
   * - ``cr_link_up``
     - 64
     - in
     - east
     - The link on switch output o is up
   * - ``ahb_hsel``
     - 1
     - in
     - east
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - 13
     - in
     - east
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - east
     - Transfer type
   * - ``ahb_hwrite``
     - 1
     - in
     - east
     - Write
   * - ``ahb_hsize``
     - 3
     - in
     - east
     - Transfer size
   * - ``ahb_hwdata``
     - 32
     - in
     - east
     - Write data
   * - ``ahb_hready``
     - 1
     - in
     - east
     - Previous transfer has ended
   * - ``ahb_hreadyout``
     - 1
     - out
     - east
     - This slave ends the data phase
   * - ``ahb_hresp``
     - 1
     - out
     - east
     - ERROR response
   * - ``ahb_hrdata``
     - 32
     - out
     - east
     - Read data
   * - ``scan_en``
     - 1
     - in
     - east
     - Scan shift enable, static in functional mode
   * - ``scan_in``
     - 8
     - in
     - west
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - east
     - Scan chain outputs

The scan ports are declared in the RTL. Their chains are stitched after
synthesis, so in the RTL ``scan_in`` is unread and ``scan_out`` is held low.

Flit format
-----------

A flit is 128 bits. Bits 127 and 126 give its type.

.. list-table::
   :header-rows: 1

   * - ``flit[127:126]``
     - Type
   * - ``2'b00``
     - body
   * - ``2'b01``
     - head
   * - ``2'b10``
     - tail
   * - ``2'b11``
     - head and tail (single-flit packet)

Bit 126 is set in every flit that starts a packet and bit 127 in every
flit that ends one. A head flit carries these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[125:118]``
     - ``dest``
     - Destination switch, the route table index
   * - ``[117:112]``
     - ``term``
     - Terminal port at the destination switch
   * - ``[111:110]``
     - ``state``
     - Route state: 0 new, 1 Valiant phase 0, 2 phase 1, 3 treated as 2
   * - ``[109:105]``
     - ``inter_x``
     - Intermediate x coordinate
   * - ``[104:100]``
     - ``inter_y``
     - Intermediate y coordinate
   * - ``[99:95]``
     - ``inter_z``
     - Intermediate z coordinate
   * - ``[94:91]``
     - ``length``
     - Packet length in flits, minus one
   * - ``[90:85]``
     - ``out_port``
     - Output port, filled in by this switch
   * - ``[84]``
     - ``out_phase``
     - Output phase, filled in by this switch
   * - ``[83:0]``
     - payload
     - Not interpreted

The port rewrites ``state``, ``inter_x``, ``inter_y``, ``inter_z``,
``out_port`` and ``out_phase`` of every head it forwards. All other bits of
every flit leave exactly as they arrived.

Route table word
----------------

Each port has a table of 256 words of 34 bits, indexed by ``dest``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - ``[33]``
     - ``valid``
     - Entry holds a switch
   * - ``[32:28]``
     - ``x``
     - Destination x coordinate
   * - ``[27:23]``
     - ``y``
     - Destination y coordinate
   * - ``[22:18]``
     - ``z``
     - Destination z coordinate
   * - ``[17:12]``
     - ``port_x``
     - Minimal output port toward the destination in x
   * - ``[11:6]``
     - ``port_y``
     - Minimal output port toward the destination in y
   * - ``[5:0]``
     - ``port_z``
     - Minimal output port toward the destination in z

Routing
-------

Routing uses the global registers ``OWN`` (own coordinates ``own_x``,
``own_y``, ``own_z``), ``SIZE`` (dimension sizes), ``BASE`` (first port of
each dimension), ``WEIGHT`` and ``BIAS``. The port toward coordinate ``c``
in dimension ``d`` is ``base_d + c`` when ``c < own_d`` and
``base_d + c - 1`` when ``c > own_d``. Port numbers are 6 bits and wrap modulo 64. The hop count between two switches
is the number of dimensions in which their coordinates differ. Minimal
routing takes the first dimension, in the order x, y, z, in which the
coordinates differ.

Each head is routed in three ordered steps, with ``T`` the table word of
``dest`` and ``I`` the intermediate coordinates of the head.

1. A head in phase 0 whose ``I`` equals the own coordinates changes to
   phase 1.
2. A head that is not in phase 0, and whose ``T`` is invalid or holds the
   own coordinates, leaves on ``term`` in phase 1 (ejection). A head in
   phase 0 is never ejected, even at its destination.
3. Otherwise:

   - a head in phase 1 (state 2 or 3) leaves minimally toward ``T`` in
     phase 1, on ``T.port_x``, ``T.port_y`` or ``T.port_z``;
   - a head in phase 0 leaves minimally toward ``I`` in phase 0, on the
     port computed from ``BASE``;
   - a new head is decided, as below, and leaves minimally toward ``T``
     in phase 1, or toward a drawn intermediate ``I'`` in phase 0.

A forwarded head carries the state of its output phase (1 for phase 0,
2 for phase 1), its output port and phase in ``out_port`` and
``out_phase``, and its intermediate: ``I'`` for a head decided Valiant,
and unchanged otherwise.

Intermediate draw
~~~~~~~~~~~~~~~~~

Each port has a 32-bit Galois LFSR. One step is
``s = (s >> 1) ^ (s[0] ? 32'h8020_0003 : 0)``. The LFSR advances by 16
steps for every head with state 0 (new) that reaches the table read, and
the draw for that head is taken from the state after those steps. With
``r_x = s[4:0]``, ``r_y = s[12:8]`` and ``r_z = s[20:16]``, the drawn
coordinate in dimension ``d`` is ``(r_d * size_d) >> 5``. A write to
``SEED`` loads the LFSR; a write of zero loads 1. Reset loads 1.

Decision
~~~~~~~~

A new head whose destination is another switch is decided between two
candidates:

- minimal: output port ``P_min`` (the minimal port toward ``T``), output
  phase 1, ``hops_min`` = hops from this switch to ``T``;
- Valiant: output port ``P_val`` (the minimal port toward ``I'``), output
  phase 0, ``hops_val`` = hops to ``I'`` plus hops from ``I'`` to ``T``.

When ``I'`` equals the own coordinates, the head is routed minimally in
phase 1 and no comparison is made. Otherwise each candidate has the cost

.. code-block:: text

   cost_min = min_weight * hops_min * (8 * level(P_min, 1) + claim(P_min, 1))
   cost_val = val_weight * hops_val * (8 * level(P_val, 0) + claim(P_val, 0)) + val_bias

and the head goes Valiant exactly when ``cost_val < cost_min``.

``level(o, ph)`` is the occupancy level of output ``o`` and phase ``ph``
from the broadcast. A head uses the levels that reflect every ``cr_``
event at the top pins up to and including the cycle before its own cycle 0
(the cycle in which it is on the ``rx_`` pins), and no later event.

``claim(o, ph)`` is the sum of ``length + 1`` over the heads of the same
port that were routed to output ``o`` in phase ``ph`` and were on the
``rx_`` pins 1 to 16 cycles before this head. Every head that the port
receives while its link is up makes a claim, whether it was decided,
ejected or routed by its state, and whether or not it is later stored.

A head uses the ``WEIGHT`` of its cycle 2 and the ``BIAS`` of its cycle 3.
Each claim keeps the weights of its own head's cycle 1.

Occupancy tracker
-----------------

The tracker holds one counter for each switch output ``o`` and phase ``ph``,
128 in all, of 8 bits. In each cycle:

- while ``cr_link_up[o]`` is low, both counters of ``o`` are 0, and
  ``cr_send`` and ``cr_return`` of ``o`` are ignored;
- ``cr_send[o]`` adds one to the counter of phase ``cr_send_phase[o]``,
  and ``cr_return[o]`` subtracts one from the counter of phase
  ``cr_return_phase[o]``;
- a send and a return on one counter in one cycle cancel, also on a
  counter at 0, where they set no ``UNDERFLOW``;
- a count stays at 255 on a send and at 0 on a return; a return on a
  counter at 0 sets the sticky ``UNDERFLOW`` bit.

``cr_return`` counts only credits of flits that were sent on the output.
The credits that a neighbour returns when its link comes up are not
reported on it.
A reset of the group clears the counters while the neighbours keep
running, so returns of flits sent before the reset can find a counter at 0
and set ``UNDERFLOW``. Software clears ``UNDERFLOW`` after a reset of the
group alone.

The level of a counter is ``min(15, count / 8)``. ``occ_level[(2*o+ph)*4 +: 4]``
is broadcast to every port. The path is four registers long: the ``cr_``
input register and the counter at the top, the broadcast register at the
top, and the input register of each port. An event at the pins in cycle t
is therefore first seen by the heads that are on the ``rx_`` pins in
cycle t+1.

Link protocol
-------------

A MAC sends a flit by raising ``rx_valid[p]`` for one cycle with
``rx_vc`` and ``rx_flit``. It must hold a credit for that VC, and spends
it. The port returns at most one credit per cycle on ``rx_credit_valid``
and ``rx_credit_vc``. The MAC clears its credits and sends nothing while
``rx_link_up[p]`` is low, and the port ignores ``rx_valid`` in those
cycles.

The link VC is ``{phase, index}``. With ``VCS_PER_PHASE`` of 4 every index
is in use. With 2, a flit on index 2 or 3 is dropped.

When ``rx_link_up`` rises, the port owes ``FLITS_PER_VC`` credits on every
VC in use and returns them one per cycle, starting in the next cycle. After
that, one credit falls due for every flit that the crossbar takes and for
every flit that the port drops, except a flit on an unused VC index, which
was sent without a credit. Credits that fall due in the same cycle are
returned in later cycles, and none is lost. Owed credits are returned round
robin over the VCs. A VC that owes no credit gets one returned within ten
cycles of the take, or nine cycles of the drop (the flit's cycle 5), that
makes one due. While it owes more, each further credit follows within
eight cycles of the one before.

A flit is dropped, and counted in ``DROPS``, when it is a body or tail flit
on a VC that has no open packet, or when its VC has no free slot. A VC has
an open packet from a head that is not also a tail until the next tail. A
head on a VC with an open packet ends that packet without a tail (this
happens only when a MAC cuts a packet). A head opens a packet only when it
is stored, and a tail closes its VC's packet whether it is stored or
dropped, so the body and tail flits behind a dropped head are dropped too. After reset no VC has an
open packet.

Crossbar protocol
-----------------

A port offers at most one flit per cycle with ``xb_valid``, ``xb_port``,
``xb_vc`` and ``xb_flit``. The flit is taken in a cycle with ``xb_valid``
and ``xb_ready`` both high. ``xb_ready`` is used in the cycle in which it
arrives.

- Flits of one input VC leave in the order in which they were stored.
- Requests are not sticky. A flit that is not taken stays at the front of
  its VC, and in the next cycle the port may offer a flit of another VC.
- A head that is taken locks its ``xb_port`` and ``xb_vc`` from the cycle
  of its take. The lock ends in the cycle after its tail is taken, or in the
  first cycle in which the oldest flit of its input VC that has not been
  taken is a stored head (the VC's next packet), whichever comes first. A
  head counts as stored from the cycle after its write, which is cycle 6
  for a head on the ``rx_`` pins in cycle 0, and a dropped head is never
  stored. While a lock stands, the port offers no head of another input VC
  with the same ``xb_port`` and ``xb_vc``. Packets on other output VCs may
  interleave. A lock ended by a head ends a packet that the MAC cut, so the
  next head on that output VC may come from the other input VC and ends the
  cut packet in its place.
- In the rules below, a flit on the ``rx_`` pins in cycle 0 counts as a
  flit that may be offered from cycle 9 on, once every flit stored ahead of
  it on its VC has been taken. A head that waited for another input VC's
  lock counts as one from the fifth cycle after the lock ends. A head
  waited when another input VC's lock on its ``xb_port`` and ``xb_vc``
  stood in any cycle from its cycle 5 until its offer.
- While only one VC holds flits, a refusal costs no cycle: the refused
  flit is offered again in the next cycle, and the flits behind it follow
  without a gap.
- While any VC holds a flit that may be offered and ``xb_ready`` stays
  high, the port takes one flit per cycle. After a refusal in cycle r that
  moves the offer to another VC, this holds again from cycle r + 3.
- Refusals in a row are refusals of one flit in consecutive cycles. After
  a first refusal the refused flit is offered again in the next cycle.
  From the second refusal in a row on, the offer may move to another VC.
  After eight refusals in a row, the next offer is of another VC whenever
  another VC holds a flit that may be offered.
- A blocked VC never holds back the others. Every VC that holds a flit that
  may be offered gets an offer within 256 cycles.

``xb_vc`` is ``{output phase, index}`` with the index of the input VC.
``xb_port`` and ``xb_vc`` of body and tail flits repeat those of their
head. A head's latency from the ``rx_`` pins (cycle 0) to its first offer
on ``xb_valid`` is 8 cycles when its VC is empty and the port is offering
nothing else.

``xb_link_up`` is low while the port is in reset or disabled.
``xb_valid`` and ``rx_credit_valid`` are low in every cycle in which the
link-up outputs are low. The crossbar ends any packet left open by an
input whose ``xb_link_up`` falls.

Reset
-----

``rst_n`` must be low for at least 8 cycles with ``clk`` running. The
cycles of a reset are counted from cycle 0, the first cycle with ``rst_n``
low, so a reset of L cycles has ``rst_n`` high again from cycle L.
``rst_n`` reaches the top's logic through two register stages and each
port's logic through one more. ``rx_link_up`` and ``xb_link_up`` of every
port are low from cycle 4. After ``rst_n`` rises, every port stays
disabled (``CTRL.enable`` is 0), with its link-up outputs low, until
software enables it. The route tables keep their contents through a reset,
and are undefined after power-up.

The AHB front end (address-phase register, ``ahb_hreadyout`` and
``ahb_hresp``) is reset by ``rst_n`` directly and takes its reset state at
the first rising edge of ``clk`` with ``rst_n`` low. It is therefore in
reset from cycle 1, and a wait state of the cycle before can still show in
cycle 0. From cycle 1 on, while ``rst_n`` is low, ``ahb_hreadyout`` is high
and ``ahb_hresp`` is OKAY. The exceptions are a transfer whose address
phase is in a cycle with ``rst_n`` low and a transfer whose data phase is
still waiting in cycle 0. Each gets the two-cycle ERROR response, ERROR
with ``ahb_hreadyout`` low in the next cycle and ERROR with
``ahb_hreadyout`` high in the one after, and is not performed. A write
whose request had already been sent to a port before ``rst_n`` fell may
still have reached the port.

A transfer is accepted again from cycle L, and its data phase is extended
with wait states until the logic behind it is out of reset. A transfer to a
register in the top ends in cycle L+3 at the earliest. An access that
reaches a port, with its address phase in cycle L, has one wait state more
than given under AHB-Lite registers, because its request reaches the port
one cycle later.

Clearing ``CTRL.enable`` of a port resets its receive, route, buffer and
output logic as ``rst_n`` does, and drops its links. Its configuration
registers and table keep their values. Setting it brings the links up and
starts the initial credit return.

AHB-Lite registers
------------------

The slave accepts word transfers, NONSEQ or SEQ alike (``ahb_hsize`` = 2,
address aligned to 4). A transfer of another size, to an unaligned address
or to an address not listed below gets a two-cycle ERROR response. IDLE and BUSY
transfers get a zero-wait OKAY response. Registers in the top respond with
no wait state. An access that reaches a port has seven wait states, and a
table access one more for each cycle in which it waits for a head (Table
port sharing), at the port that waits longest.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x4950_4701``
     - Block identifier and version
   * - ``0x004``
     - ``TABLE_PORT``
     - RW
     - 0
     - ``[2:0]``: port whose table a window read returns
   * - ``0x008``
     - ``TRACKER``
     - RW1C
     - 0
     - ``[0]``: ``UNDERFLOW``, a credit return on a counter at 0
   * - ``0x00C``
     - ``BUSY``
     - RO
     - 0
     - ``[7:0]``: a configuration access waits at port p
   * - ``0x040``
     - ``OWN``
     - RW
     - 0
     - ``[4:0]`` x, ``[12:8]`` y, ``[20:16]`` z; written to all ports, read from port 0
   * - ``0x044``
     - ``SIZE``
     - RW
     - 0
     - ``[5:0]`` x, ``[13:8]`` y, ``[21:16]`` z, sizes 1 to 32; all ports
   * - ``0x048``
     - ``BASE``
     - RW
     - 0
     - ``[5:0]`` x, ``[13:8]`` y, ``[21:16]`` z, first port of each dimension; all ports
   * - ``0x04C``
     - ``WEIGHT``
     - RW
     - ``0x0101``
     - ``[3:0]`` ``min_weight``, ``[11:8]`` ``val_weight``; all ports
   * - ``0x050``
     - ``BIAS``
     - RW
     - 0
     - ``[15:0]`` ``val_bias``; all ports
   * - ``0x080 + 0x10*p``
     - ``CTRL[p]``
     - RW
     - 0
     - ``[0]`` ``enable`` of port p
   * - ``0x084 + 0x10*p``
     - ``SEED[p]``
     - RW
     - 1
     - Write loads the LFSR of port p; read returns its state
   * - ``0x088 + 0x10*p``
     - ``DROPS[p]``
     - RO
     - 0
     - ``[15:0]`` flits dropped at port p, stops at ``0xFFFF``
   * - ``0x1000 + 8*i``
     - ``TABLE_LO[i]``
     - RW
     - undefined
     - Table word i, bits ``[31:0]``
   * - ``0x1004 + 8*i``
     - ``TABLE_HI[i]``
     - RW
     - undefined
     - Table word i, bits ``[33:32]`` in ``[1:0]``

Writes to read-only registers are ignored and get an OKAY response with
no wait state.
``OWN``, ``SIZE`` and ``BASE`` may be written only while every port is
disabled.
``DROPS[p]`` is cleared while port p is disabled or in reset.

The top holds one word, that of the last ``TABLE_LO`` write, whatever its
index. A write to ``TABLE_HI[i]`` writes ``{hwdata[1:0], held word}`` to
entry i of all eight tables and completes when every port has written it.
A read of either half reads entry i of the table of port ``TABLE_PORT``.
Reserved bits read as 0.

Table port sharing
~~~~~~~~~~~~~~~~~~

Each table has one port. A head reads it in its cycle 1, and heads always
have priority. A configuration access reaches the table port in the fourth
cycle after its AHB address phase. It waits there, with its ``BUSY`` bit
set, until a cycle in which no head reads the table, and takes place in
that cycle. A head that reads the table before that cycle
sees the old word, and a head that reads it in a later cycle sees the new
one. No head is delayed or lost.

Partition ports
---------------

``ipg_port`` has the per-port slices of the ``rx_`` and ``xb_`` buses,
``occ_level[511:0]``, the configuration bus, ``clk``, ``rst_n`` (from the
top's reset pipeline), ``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``cfg_valid``
     - 1
     - in
     - A request, for one cycle
   * - ``cfg_write``
     - 1
     - in
     - Write
   * - ``cfg_addr``
     - 9
     - in
     - ``[8]`` set: table entry ``[7:0]``; clear: register ``[4:0]``
   * - ``cfg_wdata``
     - 34
     - in
     - Write data
   * - ``cfg_rvalid``
     - 1
     - out
     - The request is complete, for one cycle; read data with it
   * - ``cfg_rdata``
     - 34
     - out
     - Read data
   * - ``cfg_busy``
     - 1
     - out
     - A request is waiting for the table

Registers on the configuration bus: 0 ``OWN``, 1 ``SIZE``, 2 ``BASE``,
3 ``WEIGHT``, 4 ``BIAS``, 8 ``CTRL``, 9 ``SEED``, 10 ``DROPS``, with the
layouts of the AHB registers. The top sends at most one request at a time
to a port and waits for its ``cfg_rvalid``. ``cfg_rvalid`` follows
``cfg_valid`` by four cycles, and for a table request by one more for each
cycle in which ``cfg_busy`` is high. A register holds the value of a write
from the cycle of its ``cfg_rvalid``. The port's logic is still in reset in
the first cycle after the partition's ``rst_n`` rises, so a request in that
cycle is lost, and the top sends none then. Every input of the partition is
registered at its edge, except ``scan_en`` and ``xb_ready``, and every
output leaves a register.
