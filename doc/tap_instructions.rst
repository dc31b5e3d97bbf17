TAP instruction map
===================

The ``corvallis_afc`` TAP follows IEEE 1149.1 with a 4-bit instruction
register and no boundary-scan register. Capture-IR loads 0001. ``trst_n``, or
five TCK cycles with ``tms`` high, reaches Test-Logic-Reset and selects
``IDCODE``. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - capture
     - update
   * - 0001
     - ``IDCODE``
     - 32 bits
     - 0x1AFC0001 (version 1, part 0xAFC0, manufacturer 0)
     - none
   * - 0100
     - ``MBIST_START``
     - 1 bit
     - the stored request bit
     - stores the bit shifted in; a rise starts BIST
   * - 0101
     - ``MBIST_STATUS``
     - 13 bits
     - done (0), passed (1), running (2), fail flags of the ten macros (12:3)
     - none
   * - every other code
     - ``BYPASS``
     - 1 bit
     - 0
     - none

Fail flags 0 to 3 are the pilot ping macros, 4 to 7 the pilot pong macros, 8
the tap store and 9 the power profile. The status bits are stable once done
is set. To run BIST again, write 0 and then 1 to ``MBIST_START``.
