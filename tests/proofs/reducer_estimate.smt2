; A remainder that needs both final corrections always comes with an estimate
; whose low 33 bits are at least 2^32, for every value the tile sends to the
; reducer: a sum of at most nine products of a residue and a value below m,
; so below 9 * 2^28 * m. Taking 2^32 or less off the estimate then either
; leaves the quotient or leaves the remainder below 3m, and the result is the
; same. The answer must be unsat; for values up to 2^60 it is sat.
(set-logic QF_NIA)
(declare-const m Int)
(declare-const mu Int)
(declare-const a Int)
(declare-const a1 Int)
(declare-const a0 Int)
(declare-const estimate Int)
(declare-const quotient Int)
(declare-const fraction Int)

; modulus and factor
(assert (< 134217728 m))
(assert (< m 268435456))
(assert (<= (* mu m) 1152921504606846976))
(assert (< 1152921504606846976 (* (+ mu 1) m)))

; values that reach the reducer
(assert (<= 0 a))
(assert (< a (* 2415919104 m)))

; a1 = floor(a / 2^27), quotient = floor(a1 * mu / 2^33)
(assert (= a (+ (* 134217728 a1) a0)))
(assert (<= 0 a0))
(assert (< a0 134217728))
(assert (= estimate (* a1 mu)))
(assert (= estimate (+ (* 8589934592 quotient) fraction)))
(assert (<= 0 fraction))
(assert (< fraction 8589934592))

; two corrections needed, and a fraction that 2^32 would borrow from
(assert (>= (- a (* quotient m)) (* 2 m)))
(assert (< fraction 4294967296))
(check-sat)
