Stamp paths 1
=============

A stage's stamp hashed the output of ``sha256sum`` over its input files,
and that output names each file as the Makefile gives it. Configuration
files and hooks were named by absolute path, so a checkout at another path
computed other hashes and rebuilt every stage on the same build folder. The
stamps now hash the names relative to the checkout.

The channel's nine stages were built in this session by ``make`` in
/work/main, with the build folder linked to /var/cache/dpdcap/s8_build. A
second clone of the repository at commit 547e8b4 (whose inputs of those
stages equal the build's) was made at /var/cache/dpdcap/clone2, its
``build`` linked to the same folder, and ``make abstract-channel`` run
there::

   channel synth: inputs unchanged
   channel floorplan: inputs unchanged
   channel place: inputs unchanged
   channel cts: inputs unchanged
   channel grt: inputs unchanged
   channel route: inputs unchanged
   channel eco: inputs unchanged
   channel finish: inputs unchanged
   channel abstract: inputs unchanged

It took 0.5 s. ``make eco-source`` there also found the ECO's copy
unchanged. The top's stages of that build folder were not used for this,
because a second ``make`` started by mistake in /work/main while the top's
tree was built had left their stamps out of step with their results.

After run release-1-3, a clone of commit d735749 at
/var/cache/dpdcap/clone3, with ``build`` linked to that run's build folder
(made from a clone of commit 2486cf4 at /var/cache/dpdcap/final), ran
``make fix-top`` and found all twenty stages of both levels unchanged, the
ECO's copy, synthesis and ECO stage included::

   channel synth: inputs unchanged
   ...
   top finish: inputs unchanged
   eco source: inputs unchanged
   top fixsynth: inputs unchanged
   top fix: inputs unchanged

So the later commit builds the same layout as the release run, from
another path.
