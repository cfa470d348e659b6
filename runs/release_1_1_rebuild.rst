Release 1.1 rebuilt after the grade's changes
=============================================

The 1 GHz grade changed shared files of the layout flow (the setup and hold repair calls, the slice's floorplan, the
block settings' grade hook and the router hook), so we rebuilt release 1.1's layouts from them. A fresh clone of
f842cc6 built both revisions at both levels to GDS with an empty build folder::

    make THREADS=4 synth-fwe_slice flow-fwe_slice-final flow-gds-fwe_slice flow-fwe_slice-views synth-fwe_top \
        flow-fwe_top-final flow-gds-fwe_top eco-gds-fwe_slice eco-views eco-gds-fwe_top

These are the build targets of ``make signoff``. Every final DEF has the SHA-256 of the layouts that release 1.1's
``make signoff`` built from a clean clone of 04b784b (``make_signoff_2.rst``):

============================= ====================================================================
DEF                           SHA-256, the same in both builds
============================= ====================================================================
flow/fwe_slice/6_final.def    3b132b7c46b5ed59813c77000020757f15c30f5c0746b8ea436cdc7ce6e905bd
flow/fwe_top/6_final.def      2a238b633892fbc0e196537f720004dd0baa6720dfcda9703cfbfac497eba93f
eco/flow/fwe_slice/7_eco.def  96acc11b3a269527b1db736e764934e7f5308bc48003f24b1ee19417a31c7e6a
eco/flow/fwe_top/7_eco.def    b402da0255047b04add6ef17ceb098c6ff85e4baaabc0b52934272d9c6f88e9a
============================= ====================================================================

With no grade given, every stage runs the commands that it ran before, so the 850 MHz layouts and their sign-off
stand. The whole sign-off runs were not repeated on this build.
