.. ============================================================================
.. r04-protocol-models.rst : Murphi models and the faults they found
.. ============================================================================

r04 Protocol models
===================

The message model and the cycle model of one pair's command loop ran under
make model::

    message model    2,429,946 states   18 s    no error
    pair-loop model  11,713,671 states  104 s   no error

Fifteen runs with one rule turned off each ended in the expected error, among
them the O3 deadlock, L1, L3, L5 and the second review's cases 1 and 3 to 6.

Two faults were new. A core reset that cut a frequency-set handshake let the
block start its post-reset handshake while the PHY still answered the old one,
and the PHY's late answer then released traffic on the wrong frequency set.
The sequencer now raises dfi_init_start only while dfi_init_complete is high.
The second fault was a REF closing the row between a metadata read and its
data command. The core already loads REF only into an empty nominee register,
which a metadata read keeps occupied, and the interface specification now
states the rule. REF during a switch's handshake is the remaining part of that
finding and is covered in the core's second round.
